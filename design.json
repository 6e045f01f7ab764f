{
  "top": "dinuba_vie",
  "files": [
    "rtl/vie_pkg.sv",
    "rtl/dinuba_vie.sv",
    "rtl/vie_async_fifo.sv",
    "rtl/vie_axi_master.sv",
    "rtl/vie_bank_ram.sv",
    "rtl/vie_blend.sv",
    "rtl/vie_clock_gate.sv",
    "rtl/vie_composite.sv",
    "rtl/vie_config.sv",
    "rtl/vie_fabric.sv",
    "rtl/vie_fill_fabric.sv",
    "rtl/vie_front.sv",
    "rtl/vie_gated_reg.sv",
    "rtl/vie_gather.sv",
    "rtl/vie_gather_filter.sv",
    "rtl/vie_gather_tags.sv",
    "rtl/vie_hist_control.sv",
    "rtl/vie_hist_reader.sv",
    "rtl/vie_hist_writer.sv",
    "rtl/vie_key.sv",
    "rtl/vie_key_class.sv",
    "rtl/vie_lerp.sv",
    "rtl/vie_line_fifo_in.sv",
    "rtl/vie_line_fifo_out.sv",
    "rtl/vie_line_ram.sv",
    "rtl/vie_outbuf.sv",
    "rtl/vie_parser.sv",
    "rtl/vie_recip_seed.sv",
    "rtl/vie_reset_link.sv",
    "rtl/vie_reset_sync.sv",
    "rtl/vie_smooth.sv",
    "rtl/vie_sync.sv",
    "rtl/vie_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dinuba_vie_tb",
    "files": [
      "tb/dinuba_vie_tb.sv",
      "tb/vie_tb_axi_mem.sv",
      "tb/vie_tb_axi_check.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=history",
      "+test=edges",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=texchange",
      "+test=short_lines",
      "+test=stalls",
      "+test=malformed",
      "+test=axi_errors",
      "+test=regmap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vie_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
