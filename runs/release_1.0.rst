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

What did not run
----------------

* The DRC deck on the windows listed as not judged below.
* The flow's own ``make lvs``, which fails as installed. LVS is sign-off's
  trace of the GDS.
* Detailed routing at another thread count. Runs repeat at the fixed 8.
* A full ``make signoff`` after the post-release change below.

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

Known weaknesses, each argued or measured in the verification plan: the
AXI master's turn flag (mutant 105) changes only the order of read
requests, which no test can see; the SRAM views are typical-only, so every
figure that rests on them is an estimate; the drop figure counts each
macro's Liberty power and the specification's estimate together, so it is
pessimistic near the macros.
