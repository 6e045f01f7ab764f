Sign-off of the first clean build
=================================

This is the first ``make signoff`` from a clean clone. The flow to GDS ran
from commit 336471a, and the sign-off run and the own checks from ec7b5b8,
whose flow inputs are the same. It recorded ``runs/signoff.csv``. The
clone's build folder started empty, with an empty ``HOME``.

Flow
----

Synthesis through global routing took about 45 minutes, detailed routing 54
minutes (25.9 GB), and the ECO with its full detailed route 51 minutes. The
first attempt at detailed routing was killed by the kernel while a second
route of the block ran on the same machine, and the first two ECO attempts
failed (a routing breakdown and an OpenSTA crash, both in the run record
First detailed route and sign-off), so the stages were run again from the
failed one.

The ECO on the routed database::

    [INFO FLW-1020] routed: setup 19.5 ps, hold 1.1 ps, 24 slew violations
    [INFO FLW-1024] Moved 10 leaf clock buffers to their registers.
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 185 hold buffers.
    [INFO FLW-1020] repaired: setup 19.5 ps, hold 10.0 ps, 0 slew violations

Its detailed route converged to 0 markers.

Sign-off
--------

The whole run, both modes at SS, TT and FF, took 15 minutes on 8 cores::

    FAIL  electrical   7 of 13 items passed, 236 s
            fail slew/func/FF: 18 pins over; worst u_smooth.f13_smoothed[1]$_DFFE_PP_/SE 0.3359 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 237 s
            fail hold/func/FF: -0.000296 ns (at least 0), m_axi_rdata[2] to u_fabric.u_axi_master.r_spare_q[2]$_DFFE_PP_/D; 1 of 20869 endpoints miss
    PASS  clocks       16 of 16 items passed, 503 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  drc          3 of 3 items passed, 819 s
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dinuba_vie (not signed off): 25 passed; failed: slack, electrical

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it; the same configuration passed it in the working
tree. With the two misses listed in ``signoff/pending``, ``signoff run
--only slack,electrical`` on the same database reports both as open.

The ECO cured the clock-pin slew (22.7 ps worst at TT, from 81.5) and the
data slew on the functional nets. The remaining slew misses are all on scan
enable pins, up to 16 ps over the limit, and the hold miss is 0.3 ps on one
AXI read data input. Both are listed with their likely cause in
``signoff/pending``.

Own checks
----------

::

    == scan-sim (22:14)                passed
    == scan-sim-broken (22:16)         passed
    == xcheck (22:17)                  passed
    == xcheck-broken (22:17)           passed
    == check-floorplan (22:17)         passed
    == check-floorplan-broken (22:17)  passed
    == check-targets (22:17)           FAILED
    == check-targets-broken (22:19)    passed

The scan shift simulation of the final netlist passed every chain::

    SCAN chain 0 clk_core length 1457 inverted PASS
    SCAN chain 6 clk_fabric length 695 inverted PASS
    SCAN PASS 8 chains, 1714 shift cycles

``check-targets`` first failed on the chain trace, which stopped at the hold
repair's delay cells on the scan links (543 of 10,137 flops found). The
trace now follows them, and the check run again on the same database with
that fix passed every target but failed on the macros' placement status::

    PASS SLVT share: 0.8% of 81923 cells (81010 L, 250 R, 663 SL), without fill, decap and taps, at most 35%
    PASS clock clk_core slow: insertion 277.2 ps mean (267.6 to 296.9) over 8746 registers, skew 29.3 ps
    PASS clock clk_fabric slow: insertion 192.8 ps mean (181.9 to 212.3) over 1391 registers, skew 30.4 ps
    FAIL fixed u_bank0: PLACED
    targets: 11 passed, 0 failed
    79 passed, 8 failed

The ECO had set every instance that it locked for legalization to PLACED
afterwards, the flow's locked macros too. It now keeps them locked, checked
by a trial stopped before routing. The build has not been run again.

====================================  ============================  =====================
figure                                before the ECO (first pass)   clean build
====================================  ============================  =====================
setup slack, worst mode and corner    +17.0 ps                      +19.4 ps
hold slack, worst mode and corner     +1.7 ps                       -0.3 ps (1 endpoint)
data slew over limit                  61 pins                       18 pins (scan enable)
clock-pin slew at TT                  81.5 ps                       22.7 ps
clock skew, clk_core at SS            n/a                           29.3 ps
static drop                           2.81%                         2.80% (19.6 mV)
power at TT                           69.1 mW                       69.0 mW
standard-cell area                    11,148 um2                    11,155 um2
placed utilization                    58.6%                         58.6%
router markers, DRC markers judged    0, 0                          0, 0
====================================  ============================  =====================
