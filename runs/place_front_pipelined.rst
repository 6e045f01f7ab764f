Placement with the eleven-stage front
=====================================

Made from commit a809642 by ``make place`` (synthesis, floorplan, placement
and the setup repair stage) in 9 minutes on 8 threads. This is the placed
design that the placement timing figure of the RTL rests on.

.. image:: place_front_pipelined.png

The warp and the key were taken from eight to eleven stages, after the
placement of c9c1afd still failed in the warp's quotient products. The
outline grew with the cells, from 177.4 x 136.1 um to 182.6 x 142.6 um,
since it is computed from each synthesis at 56%.

The setup repair found nothing to do::

    [INFO RSZ-0098] No setup violations found

and the timing report after placement, at the slow corner with ideal
clocks, reads::

    clk_core    WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints
    clk_fabric  WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints
    path delay  WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints

with the worst path of each group at::

    path delay   +92.85 ps  scan_en to u_warp.sum_u[16]
    clk_core     +11.53 ps  u_gather.u_tags.request_q[3] to fill_req_addr[23]
    clk_fabric  +155.57 ps  m_axi_wready to u_axi_master.m_axi_wdata[24]

.. list-table::
   :header-rows: 1

   * - figure
     - c9c1afd
     - this run
   * - clk_core worst slack
     - -33.2 ps
     - +11.5 ps
   * - failing endpoints before repair
     - 353
     - 0
   * - cells after synthesis
     - 72,574 (at 8748f4a)
     - 78,306
   * - cells placed (no taps)
     - 72,107
     - 74,598
   * - standard-cell area
     - 9,674 um2
     - 10,415 um2
   * - SLVT share
     - 2.5%
     - 0%
   * - core
     - 177.4 x 136.1 um
     - 182.6 x 142.6 um
   * - utilization at the floorplan
     - 56.06%
     - 56.00%
   * - utilization placed
     - 57.0%
     - 55.5%

The floorplan and scan check passed all 82 of its checks (eight chains of
1,457 or 1,458 flops on clk_core and 695 or 696 on clk_fabric, 10,137 scan
flops in all), and ``signoff run --early`` on this database passed lock,
placement, constrained, exceptions and sdc.

Not run: hold, the clock tree, global and detailed routing, parasitic
extraction. The slack is with ideal clocks, so the clock tree's skew and
the routed wires are still to come, and 11.5 ps is little margin for them.
The fill request address path in the gather (``request_q`` to
``fill_req_addr``) is now the worst core path.
