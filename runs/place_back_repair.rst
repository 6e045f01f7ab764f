Placement with the pipelined back and setup repair
==================================================

Made from commit c9c1afd (the back split into more stages, hit latency 25)
with the setup repair stage after detailed placement
(``flow/scripts/place_repair.tcl``), by ``make place`` in 22 minutes on 8
threads.

.. image:: place_back_repair.png

The first placement missed clk_core by 234 ps on 867 endpoints, with the
output buffer write, the composite and the filter among them. The back was
cut into shorter stages, and a setup repair now runs on the placed netlist
before the timing report, since the stock flow repairs setup only after the
clock tree.

Before repair the placed netlist failed on 353 endpoints, all but a few in
the warp. The repair log ends with::

    Iter  | Removed | Resized | Inserted | Cloned | Pin Swaps | Area  | WNS     | Viol
    0*    |       0 |       0 |        0 |      0 |         0 | +0.0% | -272.972 | 353
    final |      15 |    2588 |      143 |     18 |       250 | +0.2% | -33.505 |  12
    [INFO RSZ-0051] Resized 2588 instances: 655 up, 0 up match, 0 down, 1933 VT

and the report after legalization::

    clk_core    WNS    -33.2 ps  TNS     -185.1 ps  14 failing endpoints
    clk_fabric  WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints
    path delay  WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints

=======================================  ===============  ===============
figure                                   first placement  this run
=======================================  ===============  ===============
clk_core WNS                             -234.0 ps        -33.2 ps
clk_core TNS                             -74,097 ps       -185 ps
failing endpoints                        867              14
bounded crossings WNS                    -9.8 ps          met (+0.6 ps)
cells (placed, without taps)             75,230           72,107
SLVT share                               0%               2.5%
utilization (cells, taps, macros)        57.5%            57.0%
=======================================  ===============  ===============

Cells, SLVT share and utilization come from ``scripts/placed_figures.tcl``.

The remaining misses are all in the warp's quotient partial products
(``recip_f6`` to ``product_*_f7``), 25 by 8-bit products with about 30
cells in series. The next run takes the warp and the key to eleven stages.
Hold, the clock tree and routing were not run. The crossing from the line
descriptor FIFO through the address adder to ``m_axi_awaddr`` meets its
1.0 ns bound by 0.6 ps only, after repair.
