Release 1.1
===========

Release 1.1 of ``dinuba_vie`` is release 1.0 with the functional ECO
``clip``, which keeps every component on ``vout_tdata`` in 4 to 1019
(specification, section Output codes; runs/eco_clip.rst). **The release
commit is fc82580.** Its release run, one unbroken ``make signoff
RECORD=1`` in an empty clone with an empty HOME, rebuilt release 1.0 and
the ECO, and both sign-off runs ended in SIGNOFF PASS, with every own check
and views' check passing: 25 of 25 steps, 10:02 to 13:47 UTC on
24 December (3 h 45 min, 8 threads, the ECO stage at its fixed 4).

The commits after fc82580 add this record, the README, the ECO record,
``runs/signoff.csv`` of the release run (eadb576); none of them changes a
file that the build reads. ``make clip-picture`` on the release run's
database drew ``runs/clip_layout.png`` byte for byte.

What ran
--------

======================================================  ==================================================
run                                                     result
======================================================  ==================================================
``make signoff RECORD=1`` at fc82580: an empty clone,   25 of 25 steps passed, 3 h 45 min
an empty HOME, the locked files beside it, 8 threads
release 1.0 in that run: flow, views, ``signoff run``   SIGNOFF PASS, 29 passed: setup +15.494 ps, hold
``signoff/dinuba_vie.toml``, own checks and their       +6.07 ps, 368,370 um, 68.968 mW; scan shift
failing copies, views' checks                           (8 chains, 1,714 cycles), four-state, floorplan
                                                        and targets pass and every failing copy fails;
                                                        LEF, Liberty and SDC checks pass
release 1.1 in that run: the patched bench on release   the bench fails on ``clip`` (first at beat 0,
1.0's RTL, ``make clip-eco``, views, the sign-off run   codes 0 and 3) and ``regmap`` (beat 19,044, code
of the clip configuration, own checks, views' checks    1020) as it must; SIGNOFF PASS, 30 passed, the
                                                        goals and ``rebuilt`` among them; scan shift
                                                        (8 chains, 1,714 cycles), four-state, floorplan
                                                        and targets (88 and 11 passed), views' checks
                                                        (LEF 16, Liberty 7 at each corner, SDC 6 and 6)
                                                        pass
``signoff run signoff/dinuba_vie_clip.toml --release``  SIGNOFF PASS, 31 passed (Release check)
at eadb576, on the release run's database
comparison with the two runs of the stage at 8b79bdd    the ECO's DEF, netlist and SPEF (but for its date)
in two other clones                                     equal; the database file differs in 464 bytes
                                                        at one place, not traced
the 22 draws of ``make clip-drc-seeds`` (the default    each of the 22 PASS; all 285 windows judged, the
and 21 seeds), on the GDS of one run of the stage at    last by the 22nd draw (``runs/drc_windows_clip.txt``)
8b79bdd, whose DEF the release run's equals
``signoff run ... --release`` again at 74b2e48 (these   SIGNOFF PASS, 31 passed
records and the emptied ``signoff/pending``), same
database
CI (``.ci/run``) on a fresh clone of 74b2e48, empty     12 passed, 0 failed in 19.4 minutes
HOME
CI on a fresh clone of aab4f6a, empty HOME              12 passed, 0 failed in 18.5 minutes
======================================================  ==================================================

The release run's verdict lines::

    SIGNOFF PASS dinuba_vie: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dinuba_vie_clip: 30 passed; not applicable: antenna, levels, faults, record

Release check
-------------

``signoff run signoff/dinuba_vie_clip.toml --release -j 8`` in the release
clone at eadb576 (the release commit with the run's ``runs/signoff.csv``),
on the release run's database and views::

    SIGNOFF PASS dinuba_vie_clip: 31 passed; not applicable: antenna, levels, faults

``rebuilt`` passed 6 of 6, ``record`` 20 of 20 against ``runs/signoff.csv``
and ``lock`` 2 of 2. A first start of that check, beside ``make
clip-picture`` in the same clone, failed ``bench`` and ``mutants`` on a
missing case file: the picture's make target rebuilt the patched copy,
cases and all, while the bench read it. It was stopped, and the check above
was run again alone on the same database. It was run once more at 74b2e48,
after the records and ``signoff/pending`` were brought up to date, with the
same verdict line.

Release 1.1's figures
---------------------

From the release run's ``signoff run`` of ``signoff/dinuba_vie_clip.toml``
(``runs/signoff.csv``) and its own checks:

====================================  ==========================================
figure                                release run, fc82580
====================================  ==========================================
setup at SS, ``func``                 +15.494 ps (clock 1.0 GHz); patch paths
                                      +23.5 ps
hold at FF                            +6.07 ps
clock insertion and skew at SS        278.0 ps and 30.2 ps (clk_core)
clock pin slew                        26.5 ps
power at TT on the workload           68.97 mW, 41.17 mW of it the SRAM estimate
static drop                           1.466% (10.3 mV)
cells                                 78,327 synthesized, 82,404 placed; SLVT
                                      0.8%
cell area                             11,208 um2
wire                                  368,842 um, 0 router markers
DRC, LVS by trace                     0 judged markers in the default draw; pass
``frozen``                            9 of 9: ports, pins, pin order, outline,
                                      clock tree, placement (30 changes under
                                      ``except``), and the four counts below
goals                                 cells added 46 (at most 46), removed 30
                                      (30), moved 0 (0), nets rerouted 136 (140)
coverage, mutants                     lines 99.0%, branches 97.9%; 86.7%, 90.0%
                                      in control logic
bench                                 0.986 pixels a cycle, latency 28 cycles
====================================  ==========================================

The earlier release run
-----------------------

The release run of 7b92688 passed 24 of 25 steps: release 1.1's sign-off
failed ``rebuilt`` on three Liberty entries of ``vout_tready``'s setup
constraint, 1.2 to 1.6 ps from the committed views, because the ECO
stage's route did not repeat. The stage removed the nets that the patch
empties in an order that followed their addresses; since 8b79bdd it takes
them by name (runs/eco_clip.rst, section Repeatability). A release run of
8b79bdd passed its first 18 steps, all of release 1.0 and the patched
bench on release 1.0's RTL, and was then ended by the stop of the session
during ``make clip-eco``; nothing of it stands in this record.

What did not run
----------------

* The flow's own ``make lvs``, which fails as installed. LVS is sign-off's
  trace of the GDS.
* A check that the ECO's new nets keep the clock tree's doubled spacing
  from clock wires: the route held them to the default spacing only
  (runs/eco_clip.rst).
* The 22 DRC draws on the release run's own GDS file: they ran on the GDS
  of a run of the stage at 8b79bdd whose DEF equals the release run's.
* A search of the router for orders that follow addresses: the stage's
  repeat rests on the runs recorded, on this machine.

Open items
----------

None of release 1.1's targets is open, and ``signoff/pending`` holds no
row. The known limits are listed under What did not run.

The SRAM views exist at the typical corner only, so every figure that rests
on them is an estimate, as in release 1.0.
