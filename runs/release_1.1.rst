Release 1.1
===========

Release 1.1 of ``dinuba_vie`` is release 1.0 with the functional ECO
``clip``, which keeps every component on ``vout_tdata`` in 4 to 1019
(specification, section Output codes; runs/eco_clip.rst). Its release run
is of commit 7b92688. That run did not end with both sign-off runs
passing: release 1.0 passed, and release 1.1's sign-off failed ``rebuilt``.
The release check, ``signoff run signoff/dinuba_vie_clip.toml --release``,
passed on the release run's database once its views were committed, but
the unbroken run at one commit with both sign-off runs passing, which a
release needs, has not been made: **release 1.1 is not signed off.** The
commits after 7b92688 add the views
and figures of the release run (49689bb), this record, the ECO record and
the README; none changes the RTL, the flow or the ECO stage.

What ran
--------

======================================================  ==================================================
run                                                     result
======================================================  ==================================================
``make signoff RECORD=1`` at 7b92688: an empty clone,   24 of 25 steps passed, 3 h 58 min (22:15 to
an empty HOME, the locked files beside it, 8 threads    02:13 UTC); ``clip-signoff`` failed
release 1.0 in that run: flow, views, ``signoff run``   SIGNOFF PASS, 29 passed, with the figures of the
``signoff/dinuba_vie.toml``, own checks and their       clean build of ae4de78: setup +15.494 ps, hold
failing copies, views' checks                           +6.07 ps, 368,370 um, 68.968 mW, drop 1.466%;
                                                        every own check passes and every failing copy
                                                        fails; Liberty outputs within 0.13 ps
release 1.1 in that run: the patched bench on release   the bench fails on ``clip`` and ``regmap`` as it
1.0's RTL, ``make clip-eco``, views, the sign-off run   must; SIGNOFF FAIL: 29 passed, ``rebuilt``
of the clip configuration, own checks, views' checks    failed (below); scan shift (8 chains, 1,714
                                                        cycles), four-state, floorplan and targets (88
                                                        and 11 passed), views' checks (LEF 16, Liberty 7
                                                        at each corner, outputs within 0.13 ps, SDC 6
                                                        and 6) pass
``make clip-eco`` again at 7b92688 in a second clone,   every cell placed alike; 41 nets wired otherwise;
on a copy of the release run's start database, while    patch setup at SS +23.5 ps against the release
the release run built release 1.0's views and sign-off  run's +25.0 ps
``signoff run signoff/dinuba_vie_clip.toml --release``  SIGNOFF PASS, 31 passed: ``rebuilt`` 6 of 6 with
at 49689bb, on the release run's database               the release run's views, ``record`` 20 of 20
                                                        against ``runs/signoff.csv``, ``lock`` 2 of 2
the 22 draws of ``make clip-drc-seeds`` (the default    each of the 22 PASS with 0 judged markers; all
and 21 seeds), on a copy of the release run's GDS       285 windows judged, the last by the 22nd draw
(the same file by SHA-1), at 7b92688                    (``runs/drc_windows_clip.txt``)
CI (``.ci/run``) on a fresh clone of eb79b7b, empty     12 passed, 0 failed in 16.7 minutes
HOME
======================================================  ==================================================

The release run's verdict lines, and the release check's::

    SIGNOFF PASS dinuba_vie: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL dinuba_vie_clip (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
    SIGNOFF PASS dinuba_vie_clip: 31 passed; not applicable: antenna, levels, faults

Release 1.1's figures
---------------------

From the release run's ``signoff run`` of ``signoff/dinuba_vie_clip.toml``
(``runs/signoff.csv``):

====================================  ==========================================
figure                                release run, 7b92688
====================================  ==========================================
setup at SS, ``func``                 +15.494 ps (clock 1.0 GHz); ``shift`` +71.7 ps
hold at FF                            +6.07 ps
worst slew, capacitance               0.299 ns (at most 0.32), 16.8 fF at SS
clock insertion and skew at SS        278.0 ps and 30.2 ps (clk_core)
power at TT on the workload           68.97 mW, 41.17 mW of it the SRAM estimate
static drop                           1.466% (10.3 mV) on VDD, 0.858% on VSS
cells                                 78,327 synthesized, 82,404 placed
utilization                           58.84%; cell area 11,207.5 um2
wire                                  368,836 um, 778,993 vias, 0 router markers
DRC, LVS by trace                     0 judged markers in the default draw; pass
``frozen``                            9 of 9: ports, pins, pin order, outline,
                                      clock tree, placement (30 changes under
                                      ``except``), and the four counts below
goals                                 cells added 46 (at most 46), removed 30
                                      (30), moved 0 (0), nets rerouted 136 (140)
coverage, mutants                     lines 98.97%, branches 98.30%; 26 of 30,
                                      18 of 20 in control logic
bench                                 0.986 pixels a cycle, latency 28 cycles
====================================  ==========================================

Against the ECO's run of e16ab4f on the same start database, the goals now
pass: since 7b92688 the stage puts the clock nets' start wires back after
the route, and 136 nets count as rerouted (46 new, 60 of the start whose
wires changed, 30 removed) where that run counted 221.

Why ``rebuilt`` failed
----------------------

The views under ``views/release_1.1`` at 7b92688 had been built from the
run of the ECO stage of e16ab4f. The release run's views differ from them
in three Liberty entries beyond the check's tolerance, all of them
``vout_tready``'s setup constraint, which reaches the new gates through the
load select:

==========  ===============  =========  =======
view        entry            committed  built
==========  ===============  =========  =======
FF          rise constraint  87.159     85.849
TT          rise constraint  112.614    111.413
TT          fall constraint  137.415    135.837
==========  ===============  =========  =======

The LEF, both SDCs and the SS view were equal. The start database and the
patched synthesis were the same files in both runs, and the stage ran at
its fixed 4 threads, yet the routes differ. A second run of the stage at
7b92688 in another clone, on a copy of the release run's start database,
gave the figures of the run of e16ab4f (patch setup at SS +23.5 ps, FF
+234.0 ps), while the release run gave +25.0 ps and +235.6 ps. Between the
release run and that second run, the DEF's components are equal and 41
nets' wiring differs. The logs agree up to the router's track assignment,
whose count of wires is the first line to differ (28,463 vertical and
62,127 horizontal wires against 28,569 and 62,098), and the router's first
pass then ended on 181 markers against 166; both routes ended on 0. The
cause is not found: the global route's guides were not written, and no
run has yet tried the stage with one router thread or with the address
space's randomization off.

The views are now the release run's (49689bb), so that the kept views are
those of the database that this record describes. No unbroken ``make
signoff`` has yet passed with them, and one may fail again for the same
reason until the stage repeats.

What did not run
----------------

* A second unbroken ``make signoff`` at 49689bb or later: it takes four
  hours.
* A search for the cause of the route's difference, beyond the comparison
  of logs and DEF above.
* The flow's own ``make lvs``, which fails as installed. LVS is sign-off's
  trace of the GDS.
* A check that the ECO's new nets keep the clock tree's doubled spacing
  from clock wires: the route held them to the default spacing only
  (runs/eco_clip.rst).

Open items
----------

=============================  ==========================================================================
item                           figure and reason
=============================  ==========================================================================
``release_1.1_run``            the unbroken ``make signoff`` at 7b92688 passed 24 of 25 steps; release
                               1.1's sign-off failed ``rebuilt`` on three Liberty entries, 1.2 to 1.6 ps
                               apart, because the ECO stage's route did not repeat the run that the
                               committed views came from
``clip_eco_repeat``            the ECO stage does not repeat at its fixed 4 threads: 41 nets wired
                               otherwise on equal inputs, patch setup +25.0 against +23.5 ps; cause not
                               found
=============================  ==========================================================================

The SRAM views exist at the typical corner only, so every figure that rests
on them is an estimate, as in release 1.0.
