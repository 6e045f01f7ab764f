# dinuba_vie functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fabric -period 1250 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Scan shift is off in this mode. The flow leaves scan_en free, so that the
# shift paths through SI are timed and get their hold repair at speed.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Video in
set_input_delay {*}$core -max 400 [get_ports {vin_tdata* vin_tuser* vin_tlast vin_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {vin_tdata* vin_tuser* vin_tlast vin_tvalid}]
set_output_delay {*}$core -max 400 [get_ports vin_tready]
set_output_delay {*}$core -min 0 [get_ports vin_tready]

# Video out
set_output_delay {*}$core -max 450 [get_ports {vout_tdata* vout_tuser vout_tlast vout_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {vout_tdata* vout_tuser vout_tlast vout_tvalid}]
set_input_delay {*}$core -max 450 [get_ports vout_tready]
set_input_delay {*}$core -min 0 [get_ports vout_tready]

# AXI4 master
set axi_inputs [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
  m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid
  m_axi_rready m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid
  m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay {*}$fabric -max 600 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 600 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# Scan ports
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# Resets
# The reset pins are asynchronous and are sampled by a two-flop synchronizer in
# each domain, so only the wire to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Clock domain crossings
# Every crossing ends in a synchronizer or a Gray-coded FIFO pointer, so its
# delay is bounded to keep the settling time and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Gray pointer bits get a tighter bound into the pointer synchronizers, so
# that the skew between bits cannot let two of them change in one sample.
# The bound is set on the synchronizers' first stage, because synthesis
# merges the top Gray bit of a small FIFO with the equal top bit of its
# binary pointer, and that register no longer carries the Gray name.
set_max_delay 800 -ignore_clock_latency -to [get_cells *_ptr_sync.meta_q*]
