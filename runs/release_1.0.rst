Release 1.0
===========

Release 1.0 of ``dinuba_vie`` is commit 1c35101. Its flow is the one that
the clean build of d1f720b ran, and its checks and sign-off configuration
are the ones that judged that build, with the hand-off views committed
under ``[[rebuilt]]``. The commits after it add this record, the closure
record, the README and the integration notes, and then one change to the
placement stage that no full run has tested yet (below).

What ran
--------

=====================================================  ==================================================
run                                                    result
=====================================================  ==================================================
``make signoff RECORD=1``, empty clone, empty HOME     SIGNOFF PASS, 27 checks passed, flow to the final
(flow to the final report at b574147, ECO and checks   report from b574147 and ECO from d1f720b, whose
at d1f720b)                                            earlier stage inputs are the same
own checks on that database                            scan shift simulation (8 chains), four-state
                                                       check, floorplan check and targets check pass, and
                                                       each failing copy fails; the targets check's copy
                                                       ran after the fix of e027db1
``make handoff`` and the view checks                   views built; ``check-lef`` and ``check-sdc`` pass,
                                                       ``check-liberty`` fails on the output arcs (listed)
``signoff run signoff/dinuba_vie.toml --release``      SIGNOFF PASS, 29 passed, the committed views equal
at 1c35101, same database                              the built ones and the figures equal
                                                       ``runs/signoff.csv``
``signoff run --only drc --seed N``, seeds 1 to 7      each run PASS with 0 judged markers; with the
                                                       default draw, 225 of the 285 windows judged
                                                       (``runs/drc_windows.txt``)
CI (``.ci/run``) on a fresh clone                      11 passed, 0 failed in 20.5 minutes at cce67c6,
                                                       the floorplan check with 0 supply pins on no net
=====================================================  ==================================================

The release run's verdict line::

    SIGNOFF PASS dinuba_vie: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check has nothing to compare in a clone without the locked limits
beside it; it passes in the working tree. Nothing is frozen, ASAP7 has no
antenna rules, the block holds no hardened partition, and no planted fault
is listed for the sign-off command, so those checks had nothing to judge.

Clean rebuild
-------------

Release 1.0's own clean ``make signoff`` did not pass. A run of 824121c
from an empty clone, with an empty HOME and the locked files beside it, at
8 threads (2 h 35 min), ended in ``SIGNOFF FAIL``: 29 checks passed and
``rebuilt`` failed with "there is no file build/flow/handoff/dinuba_vie.lef".
Once the views came under ``[[rebuilt]]``, no clean ``make signoff`` could
pass, because ``scripts/signoff.sh`` ran the sign-off command before
``make handoff`` had built the views. The release run above passed only
because the views had been built in that clone beforehand.

With the views then built, each Liberty view of that run differed from the
committed one in 27 to 30 entries (``m_axi_wready`` rise constraint at SS,
238.74 ps committed against 241.89 ps built), because its routed database
was not the one that the views came from: setup +15.5 ps against +16.9 ps,
hold at FF +6.07 ps against +6.01 ps, and 368,370 um of wire against
368,321 um. Power, drop, cell area and the 82,388 placed cells were equal.
``check-liberty`` failed as listed, and every other own check passed, the
floorplan check with no supply pin on no net.

Since ae4de78, ``scripts/signoff.sh`` builds the views before the sign-off
command runs. A second clean ``make signoff`` of the same flow, at ae4de78
(empty clone, empty HOME, the locked files beside it, 8 threads), came to
exactly the figures of the run above: setup +15.494 ps, hold +6.07 ps,
368,370 um of wire, 68.968 mW and 1.466% drop. Its only failures were
``rebuilt``, against views committed from the older database, and
``check-liberty``, whose fix came after that commit. So the flow repeats at
its fixed thread count, and the database moved because of cce67c6.

That change connects the supply pins of the scan enable tree and of the
placement repair's cells when they are made, where the older build
connected them only in the ECO. Against the database of the clean build of
d1f720b, every stage through global placement gave the same file byte for
byte. From detailed placement on, the DEF's components and signal nets are
the same at ``3_place``, ``4_cts`` and ``5_1_grt``, and so are the route
guides. Only the supply nets' connections differ. The detailed router reads
those pins as part of the supply nets, and its first pass already ended at
370,413 um of wire against 370,414 um. It finished at 368,153 um against
368,152 um, and the timing ECO's second route then gave +15.5 ps against
+16.9 ps. The flow keeps cce67c6, because a supply pin on no net is a fault,
and the views under ``views/`` are now those of the ae4de78 build.

What did not run
----------------

* The DRC deck on the windows listed as not judged below.
* The flow's own ``make lvs``, which fails as installed. LVS is sign-off's
  trace of the GDS.
* Detailed routing at another thread count. Runs repeat at the fixed 8.
* A full ``make signoff`` after the post-release change below, until the
  clean build of ae4de78 (above).

Open items
----------

=============================  ==========================================================================
item                           figure and reason
=============================  ==========================================================================
``handoff_liberty_outputs``    the Liberty views put outputs up to 4.45, 4.00 and 4.67 ps early at SS,
                               TT and FF, against the check's 2 ps; ``write_timing_model`` leaves out
                               the wire from the output buffer to the pin (integration notes)
``drc_windows``                60 of the die's 285 windows have not been judged by any run; most
                               lie over the SRAM banks and line buffers (rows 10 to 14 of columns 0 to
                               12), which the deck takes as black boxes, and the rest along the die's
                               edges; the draws of seeds 8 to 10 found only 15 new windows
``supply_at_placement``        after the release, the scan enable tree and the placement repair
                               connect their cells' supply pins, and the floorplan check fails on a
                               supply pin on no net; CI ran it through placement, no full build has
=============================  ==========================================================================

The table is the state at the release. Since then, the Liberty views carry
the output wire and ``check-liberty`` passes at every corner, the clean
build of ae4de78 ran the change to the placement stage in full (above), and
24 further seeds judged every window of the signed-off GDS, each with 0
judged markers (runs/drc_windows.txt). Those three rows are closed.

Known weaknesses, each argued or measured in the verification plan: the
AXI master's turn flag (mutant 105) changes only the order of read
requests, which no test can see; the SRAM views are typical-only, so every
figure that rests on them is an estimate; the drop figure counts each
macro's Liberty power and the specification's estimate together, so it is
pessimistic near the macros.
