ECO clip
========

The ECO ``clip`` makes release 1.1. It keeps every component on
``vout_tdata`` in 4 to 1019, because SDI reads the codes 0 to 3 and 1020 to
1023 as timing reference signals (specification, section Output codes).
It is a functional ECO on release 1.0's final database: the RTL, model and
bench changes are patches in ``eco/clip/`` that ``make clip-src`` applies to
a copy, and ``make clip-eco`` edits the routed database. This record is of
the ECO on the database of the clean build of ae4de78 (release 1.0's flow
with supply pins connected at placement), in that clone.

The RTL change
--------------

The port register of ``vie_outbuf`` takes the clipped value of its next
state on every cycle. We wrote it that way so that release 1.0's next state
of each ``vout_tdata`` bit stays a net of its own in front of the clip, and
the netlist patch only has to add the clip. A held value was clipped when it
was loaded, so holding leaves it as it is, and the register still holds in
reset, as before. Only bits 2 to 0 of each component can change, so nine
flops get a new next state.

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

On the patched copy, ``make clip-function`` passed (SIGNOFF PARTIAL):
mutants 26 of 30 and 18 of 20 in control logic, lines 98.97% and branches
98.31%. The survivors are the six of release 1.0 under new numbers, argued
in the verification plan. No mutant of the default draw, nor of seeds 2 and
3, fell in the clip logic, so the plan argues that logic from the run's
sweep of every code. CI runs the copy's lock, design and bench checks.

The netlist patch
-----------------

No tool computes the patch. ``eco/clip/patch.py`` reads the routed database
and the patched RTL's synthesis (release 1.0's own synthesis and scan swap,
``make clip-synth``). It simulates both with 4,096 random patterns over the
register outputs and inputs, with ``scan_en`` at 0, and pairs registers by
name. A register whose next state differs gets its fan-in cone copied from
the synthesis, and the copy stops at any net of the database with the same
signature. The sign-off ``equiv`` and ``rtl`` checks then prove the result.

It found the nine flops and 24 gates, eight a component:

========================  =====================================================
gates                     function
========================  =====================================================
``AND4x1``, ``AND5x1``    bits 9 to 2 all one (the codes 1020 to 1023)
``OR4x1``, ``OR5x1``      any of bits 9 to 2 set (not the codes 0 to 3)
``OA21x2`` two            bits 0 and 1
``INVx1``, ``OAI21x1``    bit 2
========================  =====================================================

The gates read 30 nets of the database, release 1.0's next states of the
30 flops, and drive 24 new nets, nine of them into the rewired D pins. No
gate went dead, so none is removed.

``eco/clip/eco.tcl`` applies the patch by name in OpenROAD. Every start cell
is locked, the fillers are lifted, and the legalizer places the 24 gates in
free sites (11.9 um of displacement in all, 1.0 um at most). Repair may
touch only the new gates and their nets: at the placement estimate it
swapped 21 of them to SLVT, upsized two and added three buffers. The 57
nets whose pins changed lose their wires, the incremental global route
gives them guides, and the detailed router routes them. The fillers then go
back under their own names wherever no new cell stands. The same session
extracts the result, and ``eco/clip/report.tcl`` counts the changes against
the start database and swaps LVT cells on the patch's worst paths to SLVT
where setup still misses.

What ran
--------

==============================================  ==============================================
run                                             result
==============================================  ==============================================
``make clip-bench-on-release-1.0`` (e9bb5cd     passes: ``clip`` and ``regmap`` fail on
and the test patches)                           release 1.0's RTL, the other ten runs pass
``make clip-function``, same tree               SIGNOFF PARTIAL, figures above
``signoff run ... --only equiv,rtl`` on an      equiv 6 of 6, rtl 6 of 6 (with ``scan_en``
unrouted test result of the stage, start        at 0; scan outputs not compared)
database of the d1f720b build
``signoff run ... --only frozen`` on that       ports, pins, pin order, outline, clock tree,
result                                          placement, M8 and M9 unchanged; 27 cells
                                                added, none removed, resized or moved
``make clip-eco``, start database of the        stopped in the detailed route: with the
ae4de78 build, at a146114                       fillers in place, its passes over the block
                                                ended on 341, then 312 markers
``make clip-eco``, same, at cdc8e4d             fillers lifted until after the route, as the
                                                flow has them; the first pass over the block
                                                again passed 143, 207 and 287 markers at 30,
                                                60 and 80% of its regions and ended on 341,
                                                and its second pass stood at 312, so the
                                                fillers were not the cause
CI (``.ci/run``) on a fresh clone of a090bc5    12 passed, 0 failed in 14.2 minutes, with the
                                                step on the patched copy
CI on a fresh clone of 81559cd                  12 passed, 0 failed in 14.0 minutes
==============================================  ==============================================

The 27 cells of the test result are the 24 gates and three buffers of the
repair. Its count of rerouted nets (56,937) was wrong, because the session
extracted before writing the database, and the extraction reorders every
wire's paths. The stage now times the start from release 1.0's own SPEF and
extracts only once the database is written.

The slack figures so far, in ps, for the block and (in parentheses) for the
paths into the nine rewired flops, from the stage's log on the ae4de78
database:

==========================================  =============  =============  ============
state                                       setup SS       setup FF       hold FF
==========================================  =============  =============  ============
start, release 1.0's own SPEF               +15.5 (+48.2)  +233.6         +6.1 (+40.1)
placed and repaired, global-route estimate  +20.4 (+20.4)  +256.7         -19.3 (+47.9)
==========================================  =============  =============  ============

The hold figure of the estimate is not a miss of the patch: its paths hold
+47.9 ps, and the routed start reads +6.1 ps for the block. The clip takes
about 27 of the 48 ps that the nine paths had, because it sits after the
output skid buffer's select, which starts at ``vout_tready`` and fans out to
60 loads. If setup misses once routed, ``report.tcl`` swaps LVT cells on the
worst path to SLVT in place, which moves no cell and changes no wire. A
larger miss would call for a change of the RTL patch: the two flags
computed from the buffer word and from the held value ahead of that select.

What did not run
----------------

* A finding of what the router's markers are. Both attempts routed the
  whole block at 4 threads, about 17 minutes a pass, and the marker counts
  of the first pass were the same in both. The next step is to read the
  router's marker report of a pass (``-output_drc``, written at its end) and
  the layers and nets it names, and to compare with release 1.0's timing
  ECO, whose route of 431 changed cells ended at 0.
* The routed result of the stage and everything after it: the sign-off run
  of ``signoff/dinuba_vie_clip.toml``, the goals for ``cells_added``,
  ``cells_moved`` and ``nets_rerouted``, release 1.1's views, its own checks,
  the DRC seeds on its GDS and its layout picture.
* Release 1.1's one unbroken ``make signoff`` from an empty clone, and
  ``signoff run --release``.
* Gate-level simulation of the copy, which sign-off's gate simulation makes
  in its full run.
