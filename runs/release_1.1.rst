Release 1.1
===========

Release 1.1 of ``dinuba_vie`` is release 1.0 with the functional ECO
``clip``, which keeps every component on ``vout_tdata`` in 4 to 1019
(specification, section Output codes; runs/eco_clip.rst). Its release run
is of commit 7b92688. That run did not end with both sign-off runs
passing: release 1.0 passed, and release 1.1's sign-off failed ``rebuilt``,
because the ECO stage's route did not repeat. **Release 1.1 is not signed
off.**

The cause was found afterwards and fixed in 8b79bdd: the stage removed the
nets that the patch empties in an order that followed their addresses, so
the order of the nets in the database, and with it the router's work,
changed from run to run (runs/eco_clip.rst, section Repeatability). Two
runs of the fixed stage in two clones gave the same database, and the
views that ``make clip-handoff`` built from it equal those under
``views/release_1.1`` (ccab408) byte for byte. A
new release run, ``make signoff RECORD=1`` at 8b79bdd in an empty clone
with an empty HOME, started at 06:34 UTC on 24 December; it had not ended
when this record was last written, and nothing of it is recorded here.

This record is of the release run of 7b92688. The commits after it add
the views and figures of that run (49689bb), the records and the README,
the fix of the stage (8b79bdd, after 95b9ffa, which ran the stage in a
fixed folder and was taken back) and the views of the fixed stage.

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
(the same file by SHA-1), at 7b92688                    (``runs/drc_windows_clip.txt`` at 5a5075c)
CI (``.ci/run``) on a fresh clone of eb79b7b, empty     12 passed, 0 failed in 16.7 minutes
HOME
copies of the stage on a copy of the release run's      the cause of the route's difference, and its fix
start database, and ``make clip-eco`` at 8b79bdd in     (8b79bdd): both runs of the fixed stage gave the
two clones (runs/eco_clip.rst, Repeatability)           same database, patch setup +23.5 ps
``make clip-handoff`` and ``make clip-check-handoff``   the six views equal to those committed at ccab408
after one of those runs                                 byte for byte; LEF 16, Liberty 7 at each corner
                                                        (outputs within 0.13 ps), SDC 6 and 6 passed
CI (``.ci/run``) on a fresh clone of 46fea2e, empty     12 passed, 0 failed in 18.6 minutes
HOME
CI on a fresh clone of 4c81b2f, empty HOME              12 passed, 0 failed in 16.7 minutes
the 22 draws of ``make clip-drc-seeds`` on the GDS of   each of the 22 PASS; all 285 windows judged, the
one of the two runs of the fixed stage, 8b79bdd         last by the 22nd draw (``runs/drc_windows_clip.txt``
                                                        now records this GDS)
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
cause is found: the stage removed the emptied nets in an order that
followed their addresses (runs/eco_clip.rst, section Repeatability).

The views were then made those of the release run (49689bb). Since the
fix, they are the fixed stage's (ccab408).

What did not run
----------------

* An unbroken ``make signoff`` of the fixed stage that has ended: the run
  of 8b79bdd had not ended when this was written.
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
                               apart, because the ECO stage's route did not repeat; the stage is fixed
                               (8b79bdd), and no release run of it is recorded
=============================  ==========================================================================

The SRAM views exist at the typical corner only, so every figure that rests
on them is an estimate, as in release 1.0.
