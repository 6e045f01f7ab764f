First clock tree
================

Made from the placed database of commit a809642 by ``make cts``, with the
first version of the tree hooks, in 4 minutes 28 seconds on 8 threads
(peak 1.8 GB). This was the first run with propagated clocks.

The tree was built from LVT buffers (BUFx4, BUFx8 and BUFx12) with clock
wires estimated on M5. The 12 macro clock pins were taken off the clock nets
before the tree and hung on the nearest register leaf afterwards. The
constraints were then read again, so that the port delays count from the
registers' mean arrival, and setup and hold were repaired at both corners.

Before repair the report read::

    setup slow clk_core    WNS    -73.6 ps  TNS    -1720.7 ps  64 failing endpoints
    setup slow path delay  WNS   -248.6 ps  TNS -1014834.4 ps  10027 failing endpoints
    hold  fast clk_core    WNS    -34.7 ps  TNS   -21399.9 ps  1398 failing endpoints

Nearly all of the setup misses started at ``scan_en``. The constraints leave
it free in the flow, so that the shift paths through SI get their hold
repair, and it has an input delay on both clocks. Against the built tree the
``clk_fabric`` delay reaches every ``clk_core`` scan enable through the
1.0 ns crossing bound, which ignores the capture latency but not the
launch's reference pin. The repair spent its passes on 10,042 such endpoints
and gave up::

    [INFO RSZ-0094] Found 10042 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 4355 hold buffers.

Sign-off holds ``scan_en`` constant in both modes, so none of these paths is
checked there. The tree hook now adds ``set_false_path -from [get_ports
scan_en]`` after it reads the constraints again. This stays in the flow's
own SDC and does not reach the committed constraints, where it would match
no path in any mode. Most of the 44 ``clk_core`` misses left after repair
were ``scan_en`` to the clock gates' SE pins. The functional ones were warp,
key and gather paths of up to 15 ps.

The macros were the latest sinks of ``clk_core``. The fill banks' clock pins
lie at the north end of the bank channels, and two of them were hung on a
leaf whose buffer stood 47 um away (394.95 ps against 254.41 ps for the
earliest register at the slow corner). The next run picks the leaf by its
nearest register instead of its buffer.

===================================  ==================  ==================
figure                               before repair       after repair
===================================  ==================  ==================
clk_core setup WNS (slow)            -73.6 ps            -38.2 ps
clk_core setup failing endpoints     64                  44
bounded paths setup WNS (slow)       -248.6 ps           -137.0 ps
clk_core hold WNS (fast)             -34.7 ps            +4.6 ps
clk_fabric hold WNS (fast)           -17.3 ps            +9.1 ps
hold buffers                         0                   4,355
===================================  ==================  ==================

Not run: global routing. The clock skew figures of this run include the
macros and clock gates, which hide the registers' own spread. Later runs
report the registers alone.
