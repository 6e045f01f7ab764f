Release 1.3
===========

Release 1.3 of ``dinuba_vie`` is release 1.2 with one more fault mended: a
frame whose swap was acknowledged while the core saw the fabric in reset,
and which therefore wrote none of its lines, counted as written back when
the core stopped seeing the reset in the cycle of the swap, so the frame
after it blended a stale matte (verification plan, section Release 1.3).
The mend is ``fix/20_swap_clean.patch``, and its test the 192 rounds that
``fix/60_swap_reset.patch`` adds to the ``swap`` run. The design is laid out
by a new run of release 1.0's flow on the copy's RTL, with the same scripts
and settings, as release 1.2 was.

Why a new run
-------------

The mend adds one flop to ``vie_hist_control`` and a gate on the load of
another, and the new flop must join a scan chain. Release 1.2's database
was signed off, but a functional ECO on it would have needed a scan flop
placed, stitched and routed by hand, with a new sign-off all the same. A
new run from synthesis gives the mend the closure steps of every earlier
release, and the stage hashes keep the builds of releases 1.0 and 1.1 as
they were, since no file that their stages read changed. Release 1.2 was
itself a new run, so no ECO script or metal patch of it is left over.

The first run
-------------

The first run of ``make fix-flow`` ran in the working tree with the flow
inputs of 07eade8 (the copy's RTL with ``fix/10_rtl.patch`` and
``fix/20_swap_clean.patch``, release 1.0's ``flow/`` unchanged), at 8
threads, from 10:36 to 12:54 UTC on 25 December (2 h 18 min).

=====================  ==========  =========  =========  =======  ========  =====
stage                  WNS (ps)    TNS (ps)   hold (ps)  cells    overflow  DRC
=====================  ==========  =========  =========  =======  ========  =====
synthesis              n/a         n/a        n/a        77,840   n/a       n/a
tree                   0           0          0          n/a      n/a       n/a
global route           -1.7        -7.5       0          82,211   0         n/a
detailed route         n/a         n/a        n/a        n/a      n/a       0
timing ECO (sign-off)  +13.2       0          +5.5       82,460   0         0
=====================  ==========  =========  =========  =======  ========  =====

The global route left 13 clk_core endpoints at most 1.7 ps short at SS, and
the timing ECO stage repaired them (``repaired: setup 18.2 ps, hold 10.0
ps``, 243 hold buffers) before it routed the block again to 0 markers
(``rerouted: setup 13.2 ps, hold 5.5 ps``). Sign-off's own extraction gave
the same slack.

``signoff run`` of the sign-off configuration on that database, with the
copy's design description read from a copy of its own so that the own
checks could rebuild ``build/fix/src`` beside it
(``build/signoff_runs/fix_full_dev``), passed 29 checks and failed
``record`` alone, since that configuration had another name and no row in
``runs/signoff.csv``. The own checks on that database passed: scan shift
(8 chains, 1,715 shift cycles), targets (11 passed) and the views' checks
(LEF 16, Liberty 7 at each corner with output slack within 0.13 ps, SDC 6
and 6). The targets check first failed on its parasitics, because it read
the extraction of release 1.2's sign-off folder; given the first run's
folder it passed.

=====================================  ==========================================
figure                                 first run
=====================================  ==========================================
setup at SS, ``func``                  +13.2 ps (clock 1.0 GHz); ``shift`` +35.4 ps
hold at FF                             +5.5 ps, at SS +11.4 ps
clock insertion and skew at SS         287.4 ps and 35.9 ps (clk_core), 205.1 ps
                                       and 25.3 ps (clk_fabric)
clock pin slew                         25.9 ps
power at TT on the workload            69.11 mW, 41.17 mW of it the SRAM estimate
static drop                            1.50% (10.5 mV) on VDD, 0.85% on VSS
cells                                  77,840 synthesized, 82,460 placed; SLVT
                                       1.1%
cell area                              11,220 um2, utilization 58.9% routed
wire                                   370,485 um, 0 router markers
DRC, LVS by trace                      0 judged markers in the default draw; pass
coverage, mutants                      lines 99.4%, branches 98.5%; 26 of 30, 18
                                       of 20 in control logic
bench                                  0.986 pixels a cycle, latency 28 cycles
=====================================  ==========================================

Against release 1.2 the hold slack at FF rose from +0.1 to +5.5 ps and the
setup slack fell from +19.4 to +13.2 ps, and the clk_core tree's skew fell
from 50.1 to 35.9 ps and its pin slew from 51.4 to 25.9 ps. The netlist
differs by one flop and a gate, and the placer's result by more; we did not
trace which change moved each figure.

The release run
---------------

**The release commit is 07eade8.** The release run is one unbroken ``make
signoff RECORD=1`` at 07eade8 in an empty clone with an empty HOME and the
locked files beside it, at 8 threads, from 13:16 to 16:20 UTC on 25
December (3 h 4 min). It passed 17 of 17 steps:

=======================  ===========  ==================================================
step                     start (UTC)  result
=======================  ===========  ==================================================
flow                     13:16        passed (2 h 13 min)
handoff                  15:29        passed
signoff                  15:42        SIGNOFF PASS, 29 passed
scan-sim and its copy    15:56        8 chains, 1,715 shift cycles; the copy fails
xcheck and its copy      16:00        passed; the copy fails
check-floorplan, copy    16:02        passed; the copy fails
check-targets, copy      16:04        11 passed; the copy fails
check-handoff, copy      16:08        passed; the copy fails
crossing-sim, before     16:15        32 of 32 passed; without the fixes it fails
bench-before-fix         16:17        fails on exactly core_reset, fabric_reset,
                                      history, malformed and swap
bench-before-swap        16:19        fails on exactly swap
=======================  ===========  ==================================================

Its verdict line::

    SIGNOFF PASS dinuba_vie_fix: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the figures of the first run (``runs/signoff.csv``, 18 figures written
by ``--record``). Its DEF, netlist and SPEF (but for the SPEF's date) equal
the first run's, and its GDS has the same layout by KLayout's layout
comparison, the two files differing only in their dates. The views that it
built equal those in ``views/release_1.3`` byte for byte.

CI (``.ci/run``) on a fresh clone of 07eade8 with an empty HOME passed 16
of 16 steps in 15.1 minutes, beside the release run's flow. On a fresh
clone of c9d1c35, beside the first run, it passed 16 of 16 in 18.4
minutes. Its three groups of steps now run side by side.

What did not run
----------------

* The flow's own ``make lvs``, which fails as installed. LVS is sign-off's
  trace of the GDS.
* DRC draws over every window. The default draw of the first run's
  ``signoff run`` and ``signoff run signoff/dinuba_vie_fix.toml --only drc
  --seed N`` for seeds 1 to 10 and the 14 further seeds that covered
  release 1.0, on the first run's GDS, judged 281 of the 285 windows, each
  draw with 0 judged markers (``runs/drc_windows_release_1.3.txt``, from
  ``scripts/drc_windows.py``). Four windows, one on the west edge, one on the south
  edge and two on the north edge, were not judged. A draw takes about 12
  minutes here.
* ``signoff run --release`` on the release run's database with its
  recorded row.
* Gate-level runs of the crossing simulation: it runs on RTL alone.

Open items
----------

The sign-off command left nothing open. The four DRC windows and the
release check above stay open, as the rows ``drc_windows`` and
``release_check`` of ``signoff/pending``, and so do the
weaknesses that the verification plan lists (the one-sided ordering check,
the crossings that the crossing simulation sees, the argument for survivor
105, and what the history rules count).

The SRAM views exist at the typical corner only, so every figure that rests
on them is an estimate.
