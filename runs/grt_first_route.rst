First global route
==================

Made from the placed database of commit a809642 by ``make cts`` (2 minutes
21 seconds, peak 1.8 GB) and ``make grt`` (11 minutes, peak 2.7 GB) on 8
threads. The tree hooks now drop the paths from ``scan_en`` in the flow and
hang each macro clock pin on the leaf with the nearest register.

Setup after the tree was met at both clocks once ``scan_en`` was out of the
way. Before repair 15 ``clk_core`` endpoints missed by up to 14.7 ps, and
hold at the fast corner missed on 1,446 endpoints::

    setup slow clk_core    WNS    -14.7 ps  TNS      -88.0 ps  15 failing endpoints
    hold  fast clk_core    WNS    -74.7 ps  TNS   -31325.3 ps  1432 failing endpoints
    hold  fast clk_fabric  WNS    -17.3 ps  TNS      -54.0 ps  14 failing endpoints

The worst hold misses were at the address pins of fill bank 1. Banks 0 and
1 have no free ``clk_core`` register within 42 um of their clock pins, which
sit at the north end of the bank channel, so their leaf nets were stretched
that far. With the clock wire on M5, the registers of ``clk_core`` arrive at
296 to 351 ps at the slow corner (mean 328 ps), and the two banks at 433 and
442 ps. Hold repair then put 4,754 buffers in, many of them ahead of these
two banks. The next run gives each macro clock pin a buffer of its own.

Global routing used adjustments of 0.5 on M2, 0.3 on M3 and 0.2 on M4 to
M7. The first pass overflowed in 23 gcells, all horizontal and all in the
north-east corner (x 116 to 123 um, y 126 to 145 um), where the AXI write
data pins meet the east side of the line buffer column. Eight extra
iterations cleared them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              389555        196798           50.52%             0 /  0 /  0
    M3              746877        205715           27.54%             0 /  0 /  0
    M4              628086        148603           23.66%             0 /  0 /  0
    M5              646465         27463            4.25%             0 /  0 /  0
    M6              507546         44076            8.68%             0 /  0 /  0
    M7              515096          1276            0.25%             0 /  0 /  0
    Total          3433625        623931           18.17%             0 /  0 /  0

The incremental routes after repair overflowed nowhere, so the adjustments
were kept. With global-route parasitics, setup missed on 308 endpoints by up
to 60 ps before repair, nearly all in the warp. Repair took it to::

    setup slow clk_core    WNS     -1.5 ps  TNS       -4.4 ps  5 failing endpoints
    worst max  slow clk_fabric      30.8 ps
    worst min  fast clk_core         9.8 ps
    worst min  fast clk_fabric      10.0 ps

========================================  ==============  ==============
figure                                    after the tree  global route
========================================  ==============  ==============
clk_core setup WNS (slow)                 +1.0 ps         -1.5 ps
clk_core setup failing endpoints          0               5
clk_fabric setup WNS (slow)               +120.9 ps       +30.8 ps
clk_core hold WNS (fast)                  +7.5 ps         +9.8 ps
clk_fabric hold WNS (fast)                +9.1 ps         +10.0 ps
hold buffers                              4,754           5,032
standard-cell area (no taps)              11,162 um2      11,194 um2
overflow                                  n/a             0
========================================  ==============  ==============

The placed design had 10,415 um2 of standard cells, so the tree and the
repairs added 7.5%. The drop of ``clk_fabric`` from +120.9 to +30.8 ps comes
from the AXI write data path (``m_axi_wready`` to ``m_axi_wdata``), whose
wires along the north edge are longer routed than estimated. Detailed
routing and extraction were not run.
