First placement of the full RTL
===============================

This run took the first complete RTL (K = 4) through synthesis, the scan
swap, the floorplan, the power grid, global placement, scan stitching and
detailed placement with ``make place``. It fixed the outline that the
floorplan is drawn on, and it shows where the clock is missed before any
timing repair on a placed netlist.

.. image:: place_first_rtl.png

The banks sit on the north edge as two facing pairs, the line buffers in one
column east of them, and the north-east corner is left to the AXI master.
Flops are dark blue. The orange bands are the partial blockages over the
channels and along the pin edges.

Results
-------

====================================  ====================================
item                                  result
====================================  ====================================
cells after synthesis                 72,574, of which 8,150 flops
cell area after the scan swap         9,589 um2, plus 3,932 um2 of macros
core                                  177.444 x 136.080 um (1.30 : 1)
utilization at the floorplan          56.06%
cells after placement                 75,230 and 3,620 taps, 9,840 um2
utilization after placement           57.5% with taps and buffers
Vt mix after placement                75,169 LVT, 61 RVT clock gates, no SLVT
scan chains                           6 x 1,126 or 1,127 flops on clk_core,
                                      695 and 696 on clk_fabric
floorplan and scan check              82 passed, 0 failed
``signoff --early`` on 3_place.odb    lock, placement, constrained,
                                      exceptions and sdc pass
====================================  ====================================

Setup at the slow corner with ideal clocks, from
``reports/.../3_place_timing.txt``::

    clk_core    WNS   -234.0 ps  TNS   -74096.9 ps  867 failing endpoints
    clk_fabric  WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints
    path delay  WNS     -9.8 ps  TNS       -9.8 ps  1 failing endpoints

The worst core path runs from ``u_warp.recip_f6`` to
``u_warp.product_v_high_f7``, a 25 by 8-bit partial product in one stage with
32 cells in series. The one crossing that misses its 1.0 ns bound starts at a
word of the line descriptor FIFO (``u_line_fifo_out.u_desc.storage_q``) and
goes through an adder chain to ``m_axi_awaddr[31]`` in the fabric domain.
The worst fabric path has 63.9 ps to spare.

Cause and next step
-------------------

The flow maps to LVT only, and the floorplan's timing repair does nothing
here, because ``scan_en`` is still an unbuffered net to 8,150 SE pins when it
runs. Its worst slack, -26.8 ns on that net, blocks every other move. The
placer's timing mode buffers the net, so the placed netlist is the first one
on which repair can work.

To see what repair can reach, ``repair_timing -setup`` was run once on the
placed database in a scratch session, outside the flow:

============  ==============  ==============
figure        placed          after repair
============  ==============  ==============
clk_core WNS  -234.0 ps       -41.9 ps
clk_core TNS  -74,097 ps      -237 ps
failing       867 endpoints   11 endpoints
SLVT cells    0               1,930 (2.5%)
crossings     -9.8 ps         +9.7 ps
============  ==============  ==============

The worst of the 11 remaining endpoints are the warp's partial products
(``product_u_high_f7`` and ``product_v_high_f7``), so that multiply needs
another pipeline stage or narrower partial products. The repair after the
clock tree will bring in SLVT the same way.

Not checked
-----------

Hold, clock tree, routing, the grid's drop and DRC were not run. The M4 to M5
vias of the macro grid are missing under one M5 strap at each macro's pin
edge (110 PDN-0110 warnings), where the strap crosses the signal pins. The
figures rest on the typical-only SRAM views and are estimates.
