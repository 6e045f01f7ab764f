ECO clip
========

The ECO ``clip`` makes release 1.1. It keeps every component on
``vout_tdata`` in 4 to 1019, because SDI reads the codes 0 to 3 and 1020 to
1023 as timing reference signals (specification, section Output codes).
It is a functional ECO on release 1.0's final database: the RTL, model and
bench changes are patches in ``eco/clip/`` that ``make clip-src`` applies to
a copy, and ``make clip-eco`` edits the routed database. This record is of
the ECO on the database of the clean build of ae4de78 (release 1.0's flow
with supply pins connected at placement), in that clone, with the stage's
scripts of e16ab4f; of release 1.1's release run at 7b92688, which
rebuilt release 1.0 with the same figures and ran the stage on it
(runs/release_1.1.rst); of the runs that found why the stage did not
repeat, with the stage of 8b79bdd that does (Repeatability); and of
release 1.1's release run at fc82580, whose sign-off passed.

The RTL change
--------------

The port register of ``vie_outbuf`` takes the clipped word whenever it
loads. The clip sits on the word, ahead of the load select, so the select's
path from ``vout_tready`` to the port register is as in release 1.0. A value
below 4 leaves as 4 and one above 1019 as 1019, and only bits 2 to 0 of each
component can change, so nine flops get a new next state. The register has
no reset, as before, and ``vout_tvalid`` is low until its first load, so no
beat carries a value that was not clipped.

The first RTL patch put the clip behind the select, on every cycle. Routed,
its paths from ``vout_tready`` missed setup at SS by 71.3 ps (37.9 ps after
the stage's flavor swap), because the clip's three gates came after the
select's fanout of 60. That result was not signed off, and the RTL patch
was changed to the one above (1783f03).

Tests before the netlist
------------------------

The patched model adds the run ``clip`` (7,586 beats, 64 x 16 frames, with
output back-pressure and input starvation), in which every component takes
all 1,024 codes: out of frame before the first start of frame and past the
width and height, under a transparent graphic, under an opaque graphic with
a full matte, with light added to bright video so that the mix saturates at
1023, with a conversion that clamps at 0, and under a matte of 1020 where
the mix lands on reserved codes. The clip changes 2,886 of its 7,504
expected beats. Of the old runs, only ``regmap`` changes, in 10 beats.

``make clip-bench-on-release-1.0`` runs the patched bench and cases on
release 1.0's RTL. It passes only when exactly the runs whose expected
output changed fail, each first on a beat that differs by the clip alone:

==========  ======================================================================================
run         first mismatch on release 1.0
==========  ======================================================================================
``clip``    beat 0, core cycle 44: ``2bc00c00`` (Y 0, Cb 3), expected ``2bc01004``
``regmap``  beat 19,044, core cycle 31,622: ``25a0affc`` (Y 1020), expected ``25a0affb``
==========  ======================================================================================

On the patched copy of 1783f03, ``signoff run ... --only
lock,design,bench,mutants,coverage`` (what ``make clip-function`` runs)
gave SIGNOFF PARTIAL: mutants 26 of 30 and 18 of 20 in control logic, lines
98.97% and branches 98.30%. The survivors are the six of release 1.0 under
new numbers, argued in the verification plan. CI runs the copy's lock,
design and bench checks.

The netlist patch
-----------------

No tool computes the patch. ``eco/clip/patch.py`` reads the routed database
and the patched RTL's synthesis (release 1.0's own synthesis and scan swap,
``make clip-synth``). It simulates both with 4,096 random patterns over the
register outputs and inputs, with ``scan_en`` at 0, and pairs registers by
name. A register whose next state differs gets its fan-in cone copied from
the synthesis, and the copy stops at any net of the database with the same
signature. The gates of the database that then drive nothing are removed.
The sign-off ``equiv`` and ``rtl`` checks prove the result.

It found the nine flops and 45 gates. For each component an ``AND4x1`` and
an ``AND5x1`` find bits 9 to 2 all one and two ``OR4x1`` find any of them
set. The other gates merge those flags with the word's bits and the load
select into the nine D pins:

===================================================================  =======
masters                                                              count
===================================================================  =======
``AND4x1``, ``AND5x1``, ``INVx1``, ``OAI21x1``                       3 each
``OR4x1``, ``OA21x2``, ``NAND2x1``, ``AO21x1``, ``AO22x1``           6 each
``OR2x2``, and two ``BUFx2`` behind it, as synthesis gave them       1 and 2
===================================================================  =======

The gates read 49 nets of the database and drive 45 new nets, nine of them
into the rewired D pins. Release 1.0's load and word select of the nine
bits, 30 gates, then drive nothing and are removed with their 30 nets; they
are listed under ``except`` of ``[frozen]``, with that reason.

``eco/clip/eco.tcl`` applies the patch by name in OpenROAD. Every start cell
is locked, the fillers are lifted, and the legalizer places the 45 gates in
free sites. Repair may touch only the new gates and their nets: at the
placement estimate it added one buffer. The 105 nets whose pins changed
lose their wires, the incremental global route gives them guides, and the
detailed router routes them. The fillers then go back under their own names
wherever no new cell stands: 55 gave way to new cells and 58 narrower ones
fill the gaps beside them. The same session extracts the result, and
``eco/clip/report.tcl`` counts the changes against the start database.

The route
---------

The router reads the existing wires as fixed in its first three passes and
routes only the nets that have none. In the first attempts it kept some
300 markers over the whole block, with or without the fillers. Its marker
report (``-output_drc`` after two passes, on a diagnostic copy of the stage)
named a clock net in each of the 312: 277 against VDD or VSS on M1 and M2,
16 alone, 15 against a signal net and 4 between clock nets, none within 25
um of a new gate. The tree's 130 nets carry the block's non-default rule
(``CTS_NDR_0``: default widths, double spacing), and read back from the
database the router judged their vias down to the register clock pins
against that doubled spacing, which the full route of release 1.0 had
ended on with no marker.

The clock nets are not touched by the patch, so the stage sets the rule's
spacing to each layer's own for the route alone and puts it back after.
The sign-off ``routing`` check holds such nets to the LEF's spacing too.
The new nets then keep only the default spacing from clock wires. An
attempt that took the rule off the nets instead routed clean, but the router
wrote all 130 clock nets again without the rule, and the sign-off command
counted 266 rerouted nets.

With the spacing eased, the router's first pass over the block ended on
166 markers between the new nets and fixed wires (shorts, end-of-line and
cut spacing on M2 to M4), and the following passes cleared them: 0 markers.
It still writes the clock nets' wires again: the pin-access segments that
the full route had written with the default rule (``TAPER`` in the DEF) now
carry the tree's rule, whose widths are the default ones, so their shapes
are the same. A comparison of the DEF of the start and of the result finds
190 nets of the start whose wiring text differs: the 130 clock nets, the 59
nets whose pins changed and one neighbour.

Since 7b92688 the stage keeps a copy of each clock net's wire before the
route, in a wire on no net, which the router does not read. After the route
it puts the copy back on each net whose paths and shapes the router left
as they were, in the same order; the paths' rules and the junction numbers
(offsets in the wire's encoding) are left out of that comparison. A net
whose shapes changed keeps the router's wire and is named in the log. The
step was tried first on the flow's own small asap7 design, ``gcd``, routed
by the stock flow, with one signal net's wire removed and the detailed
route run again as in the stage: without the step both of its clock nets'
DEF text changed (``TAPER`` paths written again with the rule), and with it
both equal the start, and only the removed net differs.

Repeatability
-------------

Release 1.1's release run of 7b92688 failed ``rebuilt`` because the stage
did not repeat: on the same start database and synthesis, at its fixed 4
threads, a second run wired 41 nets otherwise (runs/release_1.1.rst). The
runs below looked for the cause, all on a copy of that run's start
database (SHA-1 79c42ba4) and the same patched synthesis (003fa693), with
the stage's scripts of 5a5075c unless named. The router's track assignment
prints a count of wires (DRT-0186), and that count is the first line of
the logs to differ between routes:

=====================================================  =====================================================
run                                                    result
=====================================================  =====================================================
the release run, and a second clone's run, 7b92688     28,463 and 62,127 wires, patch setup at SS +25.0
                                                       ps; 28,569 and 62,098 wires, +23.5 ps
four copies of the stage that write the guides and     the four guide files equal, and the four databases
the database after the incremental global route and    equal byte for byte
stop; two of them with the address space's
randomization off (``setarch -R``)
two copies that write the guides and run on to the     the two final databases equal byte for byte
end, one with randomization off (a third, started      (patch setup +26.2 ps); two more such copies,
with them, was stopped to free memory)                 started 75 s apart, gave the same track
                                                       assignment (28,446 and 62,174 wires) and were
                                                       stopped after it
the stage in a fixed folder under ``env -i``           three runs, three routes: from the two clones in
(``eco/clip/run_eco.sh`` of 95b9ffa), run from two     the same folder, 28,569 and 62,098 wires (the
clones, and once in a folder whose name is one         second clone's route of 7b92688, its database
letter apart                                           byte for byte) and 28,483 and 62,112; in the other
                                                       folder, 28,471 and 62,103
three copies that write only the database after the    three databases, all different; in two of them,
incremental global route and stop                      read back and compared, each net's guides are
                                                       equal and the order of the nets differs
=====================================================  =====================================================

So the environment was not the cause, and the fixed folder of 95b9ffa was
taken back in 8b79bdd. The last comparison pointed to the stage itself.
Before placing the new gates, the stage removes the nets that the patch
leaves without pins, and it took them in the order of ``lsort -unique`` on
their handles. A handle's text holds the object's address, so that order
changed with the heap from run to run. The order of removal decides which
freed numbers the nets of the repair's buffer take, so the order of the
nets in the database changed, and the router works in that order. Since
8b79bdd the stage takes those nets in the order of their names. That the
copies which also wrote the guides repeated is taken as chance: the
address order of the 30 handles changes only now and then.

With the stage's script of 8b79bdd:

=====================================================  =====================================================
run                                                    result
=====================================================  =====================================================
ten copies that write the database after the           ten databases equal byte for byte (SHA-1
incremental global route and stop, with work folders   4939095c)
of five name lengths and an extra variable of random
length in each environment
``make clip-eco`` in two clones (paths of different    the same database (SHA-1 1d532216), DEF and
lengths, one with ``RECORD=1`` and its own HOME),      netlist byte for byte; the GDS and SPEF differ only
started together                                       in their time stamps; 28,569 and 62,098 wires,
                                                       patch setup at SS +23.5 ps, FF +234.0 ps, 130
                                                       clock wires put back
release 1.1's release run at fc82580, from an empty    the DEF, netlist and SPEF (but for its date) equal
clone, on its own rebuilt start database               those two runs'; the database file differs in 464
                                                       bytes at one place, not traced; 28,569 and 62,098
                                                       wires, patch setup +23.5 ps; ``rebuilt`` passed
=====================================================  =====================================================

Figures
-------

From ``eco/clip/report.tcl`` (its own counts and slack against the start
database) and the sign-off run below:

==========================================  =============  =============  ============
worst slack in ps, block (patch paths)      setup SS       setup FF       hold FF
==========================================  =============  =============  ============
start, release 1.0's own SPEF               +15.5 (+48.2)  +233.6         +6.1 (+40.1)
placed and repaired, global-route estimate  +57.5 (+57.5)  +256.6         -19.3 (+42.3)
routed and extracted, e16ab4f               +15.5 (+23.5)  +233.6         +6.1 (+38.7)
routed and extracted, release run 7b92688   +15.5 (+25.0)  +233.6         +6.1 (+38.7)
routed and extracted, 8b79bdd (two runs)    +15.5 (+23.5)  +233.6         +6.1 (+38.7)
routed and extracted, release run fc82580   +15.5 (+23.5)  +233.6         +6.1 (+38.7)
==========================================  =============  =============  ============

The hold figure of the estimate is not a miss of the patch: its paths hold
+42.3 ps, and the estimate of untouched nets differs from their extraction.
The paths into the nine flops hold +23.5 ps at SS after the patch, against
+48.2 ps before it; the block's worst path is elsewhere and unchanged.

The sign-off run of ``signoff/dinuba_vie_clip.toml`` with ``--record`` on
that result (``build/signoff_runs/clip_full``, scripts of e16ab4f, limits
and goals of df62d52) gave SIGNOFF FAIL: 29 checks passed, and only
``goals`` failed, on ``nets_rerouted``: 221 against the bound of 140. The
other figures: setup +15.5 ps at SS (``func``), hold +6.1 ps at FF, 0
router markers, 0 judged DRC markers in the default draw, ``frozen`` 9 of
9 with the 30 removed gates under ``except``, ``equiv`` and ``rtl`` 6 of 6,
gate simulation 24 of 24, 68.97 mW, drop 1.466%, cells added 46, removed
30, moved 0, resized 0. The 221 count more than the 136 nets that the patch
and the router's one neighbour changed; the difference is clock nets whose
pin-access segments the router wrote again with the tree's rule (see The
route). The bound stays as derived: the next step was to put the clock
nets' start wiring back after the route, not to widen the goal.

That step came in 7b92688. In release 1.1's release run, the stage put the
start wires back on all 130 clock nets (the router had changed the shapes
of none), and its report counts 46 nets created, 105 whose pins changed
before routing and 60 of the start whose wires changed. The sign-off run
of ``signoff/dinuba_vie_clip.toml`` in that run passed 29 checks, ``goals``
among them with 136 rerouted nets (at most 140), and failed ``rebuilt``
only: the views committed from the result of e16ab4f put ``vout_tready``'s
setup constraint 1.2 to 1.6 ps away from the release run's, because the
stage's route did not repeat (runs/release_1.1.rst). Its other figures are
those above but for the patch paths' setup (+25.0 ps) and 368,836 um of
wire.

Since 8b79bdd the stage repeats (Repeatability), and its two runs give the
figures of the run of e16ab4f on the patch paths. ``make clip-handoff`` on
the result of one of the two runs built the LEF, the three Liberty views
and both SDCs equal byte for byte to those under ``views/release_1.1``
(ccab408, built from the first staged run of 95b9ffa, whose route was the
same).

Goals
-----

The goals of ``signoff/dinuba_vie_clip.toml`` bound what the patch needs:

=================  =====  ==========================================================
figure             bound  count
=================  =====  ==========================================================
``cells_added``    46     45 gates of the patch, one buffer of the repair on its nets
``cells_removed``  30     the 30 gates that the rewired D pins leave driving nothing
``cells_moved``    0      every start cell is locked
``nets_rerouted``  140    46 new nets, 59 nets of the start whose pins change, 30
                          removed nets, and up to five neighbours that the router
                          may move while it clears its markers
=================  =====  ==========================================================

Fillers are not counted by the sign-off command's figures, and the
placement comparison ignores them.

What ran
--------

All in the clone of the clean build of ae4de78, on its release 1.0
database, at 4 threads for the stage:

==============================================  ==============================================
run                                             result
==============================================  ==============================================
``make clip-bench-on-release-1.0`` (e9bb5cd     passes: ``clip`` and ``regmap`` fail on
and the test patches)                           release 1.0's RTL, the other ten runs pass
function run of the copy, 1783f03               SIGNOFF PARTIAL, figures above
``make clip-eco`` at a146114 and cdc8e4d        first RTL patch; the route kept 341, then 312
                                                markers, with the fillers in place and lifted
diagnostic copy of the stage at ada2af8, two    312 markers, every one on a clock net
router passes with ``-output_drc``
``make clip-eco`` at 9ac5835 (rule off the      routed clean; setup at SS -71.3 ps on the
clock nets), first RTL patch                    patch paths, -37.9 after the flavor swap
``make clip-eco`` at 1783f03, new RTL patch     routed clean, setup +15.5 ps (+23.7 patch);
                                                sign-off counted 266 rerouted nets, 130 of
                                                them clock nets rewritten without their rule
DRC seed 10574 on that result's GDS             failed WELL.W.1 (1) and FIN.W.2 (10) at
                                                x 184.38 um: empty sites of removed gates
``make clip-eco`` at e16ab4f (spacing eased,    routed clean, figures above
removed gates' sites filled)
sign-off run with ``--record``, df62d52         SIGNOFF FAIL: 29 passed, ``goals`` failed
limits and goals, on that result                (``nets_rerouted`` 221, at most 140)
DRC seed 10574 on the final GDS                 passed: the window of the well marker clean
own checks on the final database, e16ab4f       scan shift (8 chains), four-state, floorplan
                                                and targets (88 and 11 passed), views' checks
                                                (LEF 16, Liberty 7 at each corner with outputs
                                                within 0.12 ps, SDC 6 and 6): all pass
CI (``.ci/run``) on a fresh clone of 22db8f8    12 passed, 0 failed in 21.4 minutes
CI on a fresh clone of e8ed0ac, empty HOME      12 passed, 0 failed in 20.8 minutes
the flow's ``gcd`` routed by the stock flow,    without the step, both clock nets' DEF text
the stage's wire copy and put-back around a     changed; with it, both equal the start
second detailed route, 7b92688
release run, ``make signoff RECORD=1`` at       release 1.0 SIGNOFF PASS; the ECO routed clean
7b92688 from an empty clone (4 threads for the  and put back 130 clock wires; its sign-off
stage)                                          SIGNOFF FAIL, 29 passed, ``rebuilt`` failed,
                                                goals pass (136 rerouted); own checks pass
``make clip-eco`` at 7b92688 in a second clone  41 nets wired otherwise than in the release
on the release run's start database             run; patch setup +23.5 ps against +25.0 ps
copies of the stage of 5a5075c and of 95b9ffa,  the cause: the order of removal of the emptied
and of 8b79bdd, on a copy of that database      nets; see Repeatability for each run
(Repeatability)
``make clip-eco`` at 8b79bdd in two clones      the same database; routed clean, 130 clock wires
                                                put back, patch setup +23.5 ps
``make clip-handoff`` and the views' checks     views equal to those of ccab408 byte for byte;
(``make clip-check-handoff``) after one of      LEF 16, Liberty 7 at each corner (outputs within
those runs                                      0.13 ps), SDC 6 and 6 passed
release run, ``make signoff RECORD=1`` at       both SIGNOFF PASS; the ECO's DEF, netlist and
fc82580 from an empty clone                     SPEF equal those of 8b79bdd's two runs, patch
                                                setup +23.5 ps, 136 nets rerouted; own checks
                                                and views' checks pass
==============================================  ==============================================

What did not run
----------------

* The DRC seeds of ``make clip-drc-seeds`` on the GDS of e16ab4f, beyond
  seed 10574. They ran on the release run's GDS of 7b92688, where the
  default draw and 21 seeds judged all 285 windows, each with 0 judged
  markers, and again on the GDS of the fixed stage of 8b79bdd, where the
  same 22 draws each passed and judged all 285 windows, with the same count
  of new windows at each seed (runs/drc_windows_clip.txt, now of that GDS). The 21 seeds were chosen by a reading of the
  deck's draw on the routed wires of the result of 1783f03; the record of
  judged windows is written only from the runs themselves.
* A search of the router itself for orders that follow addresses: the
  repeat of the stage rests on the runs under Repeatability, on this
  machine.
* A check that the new nets keep the tree's doubled spacing from clock
  wires: the route held them to the default spacing only.
