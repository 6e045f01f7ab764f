Release 1.2
===========

Release 1.2 of ``dinuba_vie`` is release 1.1 with four faults mended: the
history-off flag after a frame of height zero or a frame cut inside its
last line, the one pixel blended with a history of zero at a fabric reset,
and the pointers of the crossing FIFOs at a reset of one domain
(verification plan, section Release 1.2). The read address channel's
alternation is checked by the testbench as well. The RTL, model and test
changes are patches in ``fix/`` on top of the clip patches, and the design
is laid out by a new run of release 1.0's flow on the copy's RTL, with the
same scripts and settings.

Why a new run
-------------

The fix changes the reset of the pointers in all four ``vie_async_fifo``
instances and both line FIFOs, the reset copy of both ``vie_reset_link``
instances, the history decision and the parser, and adds two flops that
must join the scan chains. A functional ECO on release 1.1's database would
have had to place and stitch new scan flops and patch logic spread over the
whole block, where the clip ECO touched one corner. A new run from
synthesis gives the fix the same closure steps as release 1.0, and the
stage hashes keep release 1.0's own build as it was, since no file that its
stages read changed.

The first run
-------------

The first run of ``make fix-flow`` ran in the working tree with the flow
inputs of 01b7c26 (the copy's RTL from ``fix/10_rtl.patch`` of a636263,
release 1.0's ``flow/`` unchanged), at 8 threads, from 03:17 to 05:31 UTC on
25 December (2 h 14 min).

=====================  ==========  =========  =========  =======  ========  =====
stage                  WNS (ps)    TNS (ps)   hold (ps)  cells    overflow  DRC
=====================  ==========  =========  =========  =======  ========  =====
synthesis              n/a         n/a        n/a        77,396   n/a       n/a
tree                   0           0          0          n/a      n/a       n/a
global route           -2.6        -8.6       0          82,241   0         n/a
detailed route         n/a         n/a        n/a        n/a      n/a       0
timing ECO (sign-off)  +19.4       0          +0.1       82,502   0         0
=====================  ==========  =========  =========  =======  ========  =====

The global route left five clk_core endpoints at most 2.6 ps short at SS,
and the timing ECO stage repaired them (``repaired: setup 13.3 ps, hold
10.0 ps``, 262 instances added, resized or moved) before it routed the
block again to 0 markers. Sign-off's own extraction then gave the figures
of the last row. The hold slack at FF, +0.111 ps in both modes, is the
least margin that any release of this block has had, but it is met.

``signoff run signoff/dinuba_vie_fix.toml -j 6`` on that database
(``build/signoff_runs/fix_full``) passed 29 checks and failed ``record``
alone, because ``runs/signoff.csv`` had no row of this configuration yet::

    SIGNOFF FAIL dinuba_vie_fix (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The own checks on that database all passed, and every failing copy failed
as it must: scan shift (8 chains, 1,714 shift cycles), four-state check,
floorplan check, targets check (11 passed), LEF (16), Liberty (7 at each
corner), SDC (6 and 6), the bench on release 1.1's RTL and the crossing
simulation with its twin. The floorplan check's failing copy first stopped
on ``ODB-0370``, since it tried to disconnect the supply of a dont_touch
buffer of the scan enable tree, which this placement lists first. Since
c96f8f5 it picks a buffer that is not dont_touch, and the copy then failed
on all its planted faults.

=====================================  ==========================================
figure                                 first run
=====================================  ==========================================
setup at SS, ``func``                  +19.4 ps (clock 1.0 GHz); ``shift`` +46.0 ps
hold at FF                             +0.1 ps, at SS +15.5 ps
clock insertion and skew at SS         286.2 ps and 50.1 ps (clk_core), 210.3 ps
                                       and 31.7 ps (clk_fabric)
clock pin slew                         51.4 ps
power at TT on the workload            69.27 mW, 41.17 mW of it the SRAM estimate
static drop                            1.43% (10.0 mV)
cells                                  77,388 synthesized, 82,502 placed; SLVT
                                       1.1%
cell area                              11,208 um2
wire                                   373,113 um, 0 router markers
DRC, LVS by trace                      0 judged markers in the default draw; pass
coverage, mutants                      lines 99.1%, branches 98.5%; 26 of 30, 18
                                       of 20 in control logic
bench                                  0.986 pixels a cycle, latency 28 cycles
=====================================  ==========================================

Against release 1.1 the clock tree of clk_core is 20 ps wider (skew 50.1
against 30.2 ps) and its pin slew 51.4 against 26.5 ps, both within their
limits of 60 ps. We did not trace why.

The release run
---------------

The release run is two invocations of ``make signoff RECORD=1`` in one
empty clone with an empty HOME and the locked files beside it, at 8
threads. It is not one unbroken run:

* ``make signoff RECORD=1`` at 01b7c26, 05:45 to 07:56 UTC. The flow
  passed (2 h 4 min). The hand-off step failed, because
  ``scripts/handoff/extract.tcl`` reads ``FLOW_HOME`` from the environment,
  which the empty environment lacked. The run was stopped in its sign-off
  step, which could not pass without the views.
* The same clone checked out at 21f0388, which exports ``FLOW_HOME`` in the
  Makefile and holds the floorplan check's failing copy of c96f8f5, and
  ``make signoff RECORD=1`` again, 07:57 to 08:38 UTC: 16 of 16 steps
  passed. These are the flow (up to date), the views, SIGNOFF PASS (29
  passed), scan shift (8 chains, 1,714 shift cycles), the four-state,
  floorplan and targets checks (targets 11 passed), the views' checks (LEF,
  Liberty at each corner, SDC), the crossing simulation and the bench on
  release 1.1's RTL, with every failing copy failing as it must.

At 21f0388 every stage of the flow was up to date by its inputs' content,
so the second invocation judged the database that the first had built. Its
DEF, netlist and SPEF (but for their dates) equal those of the first run,
and the views it built equal the committed ones byte for byte. Its verdict
line::

    SIGNOFF PASS dinuba_vie_fix: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the figures of the first run (``runs/signoff.csv``, 18 figures
written by ``--record``).

CI (``.ci/run``) on a fresh clone of c96f8f5 with an empty HOME passed 14
of 14 steps in 29.9 minutes, while the release run routed beside it on the
same machine. On a fresh clone of 05293df, with no other run on the
machine, it passed 14 of 14 in 29.4 minutes, over its aim of 20 minutes.

What did not run
----------------

* The flow's own ``make lvs``, which fails as installed. LVS is sign-off's
  trace of the GDS.
* DRC draws over every window. The default draw and ``signoff run
  signoff/dinuba_vie_fix.toml --only drc --seed N`` for seeds 1 to 10,
  on the first run's GDS, whose DEF equals the release run's, judged 227 of
  the 285 windows, each draw with 0 judged markers
  (``runs/drc_windows_fix.txt``, from ``scripts/drc_windows.py``). The
  other 58 were not judged. A draw takes about 12 minutes here.
* ``signoff run --release`` on the release run's database with the
  recorded row, for lack of time in the session.
* Gate-level runs of the crossing simulation: it runs on RTL alone.

Open items
----------

``signoff/pending`` holds one row, ``ci_time``: CI passed 14 of 14 steps in
29.4 minutes on a fresh clone of 05293df, over its aim of 20 minutes. The
sign-off command left nothing open. The limits under What did not run, the
hold slack of +0.1 ps, and the weaknesses that the verification plan lists
(the one-sided ordering check, the crossings that the crossing simulation
sees, the argument for survivor 105) stay open.

The SRAM views exist at the typical corner only, so every figure that rests
on them is an estimate.
