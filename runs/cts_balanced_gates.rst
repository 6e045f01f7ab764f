Clock tree with macro buffers and balanced clock gates
======================================================

Made from the placed database of commit a809642 by ``make grt`` (tree and
global route) on 8 threads. The tree took 3 minutes 13 seconds (peak
1.9 GB), global routing 11 minutes 18 seconds (peak 2.9 GB).

Two changes to the tree hook follow the first global route. Each macro clock
pin now gets a buffer of its own beside the pin, driven from the net one
level above the register leaves at the point nearest to the pin, so that a
macro is clocked like a register however far its registers are. Then the
registers behind each clock gate are brought to the free registers' mean
latency at the slow corner. A BUFx4 goes ahead of the gate's clock pin while
the difference is more than half a buffer (10 ps), at most four times. The
hook added 45 such buffers in front of the 61 gates.

An intermediate run with the macro buffers alone (tree stage only) moved the
fill banks from 433 and 442 ps to 364 ps at the slow corner, against a
register mean of 329 ps, and cut the hold buffers from 4,754 to 4,237. The
registers behind the gates still arrived 16 ps early on average and up to
54 ps early. With the gate buffers the hook reports, before timing repair::

    clk_core   slow free  registers  7473  min  297.1  mean  329.1  max  338.9  spread  41.8 ps
    clk_core   slow gated registers  1273  min  318.7  mean  329.1  max  343.3  spread  24.6 ps
    clk_core   fast free  registers  7473  min  171.6  mean  190.0  max  197.5  spread  25.8 ps
    clk_core   fast gated registers  1273  min  176.3  mean  184.2  max  193.0  spread  16.7 ps
    clk_fabric slow all   registers  1391  min  224.4  mean  238.7  max  265.6  spread  41.3 ps
    clk_fabric fast all   registers  1391  min  132.8  mean  138.7  max  158.1  spread  25.3 ps

The macro clock pins arrive at 345 to 365 ps (``clk_core``) and 247 to
254 ps (``clk_fabric``) at the slow corner, 16 to 36 ps and 8 to 16 ps after
their registers' means. The extra buffer stage on the macro branch accounts
for most of that.

=====================================  ==============  ==============  ==============
figure (tree stage)                    leaf hookup     macro buffers   gates balanced
=====================================  ==============  ==============  ==============
clk_core register spread (slow)        78.1 ps         65.3 ps         45.6 ps
clk_core register spread (fast)        50.7 ps         45.8 ps         26.1 ps
gated minus free mean (slow)           -17.2 ps        -17.2 ps        -1.0 ps
latest macro pin (slow)                442.4 ps        364.6 ps        364.6 ps
hold misses at fast before repair      1,446           1,298           1,132
hold buffers                           4,754           4,237           3,773
clk_core setup WNS (slow)              +1.0 ps         +1.0 ps         +1.0 ps
clk_core hold WNS (fast)               +7.5 ps         +7.5 ps         +7.2 ps
standard-cell area (no taps)           11,162 um2      11,127 um2      11,098 um2
=====================================  ==============  ==============  ==============

Register figures are midway between early and late arrival, with clock
wires on M5 and placement parasitics, and leave out macros and clock gates.
Spreads are after repair.

Of the 3,773 hold buffers, 1,708 drive a scan input directly and 1,395 drive
another hold buffer, so most of them delay shift paths from one flop's QN to
the next flop's SI. The chains are stitched by location, with no regard to
the tree's leaves.

Global routing kept the adjustments of the first route. Its first pass
overflowed by one track in 21 gcells, again horizontal and again around the
east edge of the line buffer column (x 116 to 124 um, at y 126 um and near
the north edge), where nets to the AXI master cross above the macros. Seven
extra iterations cleared them, and the incremental routes after repair
overflowed nowhere::

    M2              389558        195797           50.26%             0 /  0 /  0
    M3              746877        204874           27.43%             0 /  0 /  0
    M4              628086        149275           23.77%             0 /  0 /  0
    M5              646465         25288            3.91%             0 /  0 /  0
    M6              507546         42787            8.43%             0 /  0 /  0
    M7              515096           758            0.15%             0 /  0 /  0
    Total          3433628        618779           18.02%             0 /  0 /  0

With global-route parasitics, 337 endpoints missed setup by up to 51.6 ps
before repair. Repair inserted 114 buffers and 247 more hold buffers, and
the report reads::

    setup slow clk_core    WNS     -1.6 ps  TNS       -4.6 ps  5 failing endpoints
    worst max  slow clk_fabric       3.4 ps
    worst min  fast clk_core         9.8 ps
    worst min  fast clk_fabric      10.0 ps
    clk_core   slow all   registers  8746  min  308.1  mean  341.3  max  363.9  spread  55.8 ps
    clk_core   fast all   registers  8746  min  178.4  mean  196.6  max  216.8  spread  38.4 ps
    clk_fabric slow all   registers  1391  min  227.5  mean  246.0  max  268.5  spread  41.0 ps
    clk_fabric fast all   registers  1391  min  136.5  mean  143.3  max  161.8  spread  25.3 ps

The registers behind the gates stay within 2 ps of the free mean (339.5
against 341.6 ps at the slow corner). The macros' clock pins arrive 24 to
37 ps after the ``clk_core`` mean and 11 to 15 ps after the ``clk_fabric``
mean.

=====================================  ==================  ==================
figure                                 first global route  this run
=====================================  ==================  ==================
clk_core setup WNS (slow)              -1.5 ps             -1.6 ps
clk_core setup TNS (slow)              -4.4 ps             -4.6 ps
clk_fabric setup WNS (slow)            +30.8 ps            +3.4 ps
clk_core hold WNS (fast)               +9.8 ps             +9.8 ps
clk_fabric hold WNS (fast)             +10.0 ps            +10.0 ps
overflow                               0                   0
hold buffers                           5,032               4,020
standard-cell area (no taps)           11,194 um2          11,126 um2
=====================================  ==================  ==================

The five ``clk_core`` misses are warp sums (``coef_e`` to ``sum_v``). The
worst ``clk_fabric`` path runs from ``m_axi_wready`` to ``m_axi_wdata``, a
port path whose 600 ps input delay now counts from the registers' mean
arrival. Both are left for the repair after detailed routing, since on
ASAP7 setup has come out 20 to 45 ps better there than at global route.
Detailed routing, extraction
and sign-off timing were not run. The placed database is that of a809642,
and the output buffer changed after it, so the next placement comes from
new RTL.
