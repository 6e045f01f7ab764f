Dinuba-VIE verification plan
============================

The testbench ``tb/dinuba_vie_tb.sv`` drives the top level with stimulus
that the reference model generates, and compares every output beat with the
model's expected output. The model (``model/vie_model.py``) follows the
specification step by step. Its generator (``model/gen_cases.py``) writes
each case into ``tests/cases/NAME/``. The testbench is selected per run by
``+test=NAME``.

Runs
----

=================  ===================================================================
run                what it shows
=================  ===================================================================
``workload``       two 256 x 128 frames, 64 x 32 perspective logo of about 180 x 60
                   pixels, cold cache, history off and then on. Prints
                   ``FIGURE pixels_per_cycle``, the lower frame rate, and is the
                   activity for power
``swap``           back-to-back frames two lines high with history, one-beat packets
                   that change the key gain and the blend between frames, and
                   ``vout_tready`` low at the end of each frame (review R1, R2)
``history``        history turned on and off from frame to frame (review R6), with
                   input gaps. The frames without history check the hit latency
                   exactly and print ``FIGURE latency_cycles``
``edges``          logo crossing all four frame edges, footprints on texture edges and
                   tile corners, a horizon inside the frame, white logo over white
                   video at a transparent edge (review R3, premultiplied texels). Then
                   a grid nine tiles high, whose preload must stop at the window, and
                   a frame with isolated misses that checks the miss bound and prints
                   ``FIGURE miss_delay_cycles``
``core_reset``     ``rst_core_n`` for 200 cycles in mid-traffic with fills and matte
                   transfers in flight, overlapped by a fabric reset, then a packet
                   that leaves some registers at zero, and a two-cycle ``rst_core_n``
                   pulse in a later frame. Each reset is followed by a beat offered
                   in its first cycle (review R4, core reset and history)
``fabric_reset``   ``rst_fabric_n`` for 40 cycles during the preload with fills,
                   history reads and write-backs in flight, a pulse of three cycles,
                   and four pulses of one cycle, one at each of the four phases of
                   the two clocks (review R4, R5, R12)
``texchange``      a 32 x 32 frame ending with fills outstanding, then a texture
                   change (review R5, generation numbers)
``short_lines``    all-hit frames 64 pixels wide with history, which report their rate
                   (review R7). Then a 256 x 128 view that lies wholly inside a new
                   texture in perspective, from a cold cache, whose rate is printed
                   as ``FIGURE full_view_pixels_per_cycle``
``stalls``         random output back-pressure and input starvation
``malformed``      early and late ``tlast``, a missing start of frame, a start of frame
                   before the last line, a packet without ``tlast``. A frame cut in
                   mid-line is read back as history two frames later, so the flushed
                   last word of the cut line shows
``axi_errors``     read errors on a fill and on a history line, a write error, and read
                   data of the two IDs interleaved by beat
``regmap``         every register written, every class enabled with the design's ``K``,
                   frames at the largest width (768 pixels, 128-word lines). Then key
                   sweeps of random pixels under an opaque graphic, one with every
                   class and one for each class alone against a constant score
``dram_holds``     random holds of up to 600 fabric cycles on ``arready``,
                   ``awready`` and ``wready`` and gaps in ``rvalid`` and ``bvalid``,
                   over four frames 256 pixels wide with history and one 768 pixels
                   wide whose 720-pixel lines are followed by one-pixel lines
=================  ===================================================================

``dram_holds`` is an extra bench of the sign-off configuration, because the
main bench already has the twelve runs that the sign-off command allows. It
prints its seed. Another seed is given with ``+seed=N``, which replaces both
the stream seed and the memory seed, and every seed must pass, because the
expected output does not depend on timing.

Checks
------

Every output beat is compared with the model. Besides, the testbench checks
the following in every run:

* ``vin_tready`` and ``vout_tvalid`` are low in a core reset, and the AXI
  checker sees no valid or ready in a fabric reset and no new request while
  the core is in reset.
* No pixel leaves sooner than the hit latency after its acceptance.
* A frame whose tile fetches follow from the stimulus alone fetches exactly
  that many tiles. After a descriptor change this is the preload window plus
  the demanded tiles, as long as no two of them share a set, and in later
  frames it is the misses on the tiles that are kept. The generator leaves the
  count out for frames after a reset or with read errors, for frames with a
  set conflict, for frames of fewer than 4,096 pixels, which may end with
  fetches still in flight, and for every frame of a run with memory holds.
* Runs that print the rate fail below 0.9 pixels per cycle. The full-view
  rate is printed without a bound.
* Under write holds, the input must once wait at least 256 core cycles in
  mid-frame while the write channel is held. Such a wait means that the
  outgoing line FIFO has refused a line (the specification's space check)
  and the front has held, so the run checks that the block stalls its
  input instead of losing or reordering data.
* A run with four or more one-cycle fabric resets must have met all four
  phases of the two clocks. The testbench prints the phase of every fabric
  reset as the fabric cycle count modulo four at the edge where the pin falls.

``tb/plant_faults.sh`` runs the bench on three copies of cases with one
control word changed: write holds too short to fill the FIFO, a one-cycle
reset moved onto the phase of another, and a full-view frame outside the
frame table. Each must end in ``BENCH FAIL``.

Without a hold, the block is a queue in front of a fixed pipeline, so a pixel
leaves ``LATENCY`` cycles after its acceptance or one cycle after the pixel
ahead of it, whichever is later. In the frames named for the exact check
this must hold for every pixel except the first of the frame and one that
follows a configuration beat, and at least one pixel must leave exactly
``LATENCY`` cycles after its acceptance. In the frames named for the miss
bound, the delay beyond that rule must stay within 300 cycles, and at least
one miss must be seen. The generator asserts that every miss there needs a
single tile and comes at least 16 pixels after the one before. Both checks
need a run without resets, output back-pressure or memory holds. The hit
latency is 28 cycles.

A short reset takes effect after its pin has risen, while ``vin_tready`` may
still be high. The testbench therefore offers the first beat after a reset
once it has seen ``vin_tready`` low, which for a reset of three cycles or
more is already the first cycle after the pin rises.

The generator also checks its own stimulus. Over all runs, every class must
give the lowest score of its kind for some pixel in frame, and every
register index in use must appear in ``tdata[29:24]`` of some pixel in
frame, so that a pixel taken for a configuration beat would show.

Case files
----------

Every file is text with one hexadecimal value a line, read by ``$readmemh``.

``stim.hex``
  Input beats in order, 33 bits each: ``{tuser[1:0], tlast, tdata[29:0]}``.

``expect.hex``
  Expected output beats in order, 32 bits each: ``{tuser, tlast, tdata[29:0]}``.

``mem.hex``
  Initial memory as 64-bit words, with ``@`` word addresses. The memory is
  4 MB, and byte address ``a`` is word ``(a mod 2^22) >> 3``.

``ctrl.hex``
  32-bit control words, by position:

  =======  ==================================================================
  word     meaning
  =======  ==================================================================
  0        format, 3
  1        number of stimulus beats
  2        number of expected beats
  3        output back-pressure: chance per cycle of ``vout_tready`` low, in
           256ths (0 = always ready)
  4        input starvation: chance per cycle of ``vin_tvalid`` low, in 256ths
  5        random seed
  6        ``vout_tready`` low for this many cycles after each output beat
           with ``tlast`` whose line is the last of a frame (0 = never)
  7, 8     read error region, byte addresses ``[lo, hi)``, answered ``SLVERR``
  9, 10    write error region, byte addresses ``[lo, hi)``
  11       memory latency in fabric cycles (64)
  12       1 to interleave read data of IDs 0 and 1 beat by beat
  13       1 to print ``FIGURE pixels_per_cycle``
  14       frames checked for the exact hit latency, one bit a frame of the
           frame table
  15       frames checked for the miss bound, likewise
  16       number of resets ``R``, at most 8
  17       chance per fabric cycle that an ``arready`` hold starts, in 256ths
  18       the same for ``awready`` and for ``wready``, each on its own
  19       the same for a gap in ``rvalid`` and in ``bvalid``, which starts
           only where the next beat would be presented
  20       longest hold or gap in fabric cycles, drawn from 1 to this
           (0 = no holds)
  21       memory seed
  22       frames of ``FIGURE full_view_pixels_per_cycle``, one bit a frame,
           left out of ``FIGURE pixels_per_cycle``
  23-62    reset table, five words a reset (unused words FFFFFFFF)
  63       number of frames ``F``
  64+      frame table, four words a frame
  =======  ==================================================================

  A reset falls when its stimulus beat is next to be offered. Its five words
  are:

  ======  ===================================================================
  word    meaning
  ======  ===================================================================
  0       0 for ``rst_core_n``, 1 for ``rst_fabric_n``
  1       stimulus index at which it falls
  2       length in cycles of its own clock
  3       core reset: stimulus index at which the stream resumes. Fabric
          reset: delay in core cycles before the pin falls, counted from the
          next core cycle that is a multiple of five. The two clocks repeat
          their pattern every five core cycles, so the delay also sets the
          phase of the pin against the core clock
  4       expected index at which comparison resumes. Output beats from the
          reset to the first start of frame after it are not compared, and
          that start of frame is compared with this index
  ======  ===================================================================

  A frame's four words are the stimulus index of its first beat (its first
  configuration beat), the expected indices of its first and last output
  beats, and the number of tile fetches from the acceptance of its first
  beat to the output of its last (FFFFFFFF = not checked). A frame cut by a
  reset is left out.

A frame's rate is its number of output beats divided by the core cycles from
the acceptance of its first stimulus beat to the output of its last beat.

Review findings
---------------

The review table in the design review document names the run that covers
each finding.

Mutants
-------

With the default draw the benches catch 26 of 30 mutants over all modules
and 18 of 20 in control logic (function group of the sign-off command on the
testbench changes that added ``dram_holds``, with lines at 98.8% and
branches at 97.9%, 97.4% without the extra bench). The four survivors of
the first group were worked through by hand, and none of them was seen to
change an output:

* The read enable of the second incoming line buffer held high only reloads
  that buffer's output register. The history word is taken exactly two
  cycles after a read that the pipeline asked for, so it is always that
  read's data.
* Bit 0 of the temporal blend's sum held at zero never changes
  ``(x + 8) >> 4``, because that would need ``x + 9`` to be a multiple of 16
  while bit 0 of ``x`` is set, which makes ``x + 9`` odd. The prover timed
  out on it.
* The column counter's reset value only reaches pixels before the first
  start of frame, which are out of frame, and the start of frame sets the
  counter itself.
* The overflow flag of the outgoing line FIFO (``line_bad_q``, mutant 20,
  which never sets it) cannot be reached, which is an argument, not a proof.
  The flag needs 256 words in use. A line is let in only when the registered
  space check saw at most 120 words, and that check is seven cycles old when
  the line's first pixel leaves F13, so at most six more one-word lines can
  have passed it unseen. With the longest line of 128 words this gives at
  most 120 + 6 + 128 = 254 words. ``dram_holds`` drives the FIFO against
  this bound with write holds, 720-pixel lines and one-pixel lines behind
  them, and a probe of our own (not part of the bench) saw at most 134 words
  in use over seven seeds.

The four survivors of the control group in the run before, and the
overflow flag, were treated as follows:

* The blend's pending flag stuck at zero (mutant 101) drops the last,
  partly filled word of a line that a start of frame cuts. ``malformed``
  now cuts a frame 40 pixels into a line at a second matte area and reads
  that area back two frames later, which catches it.
* A warp register's reset (mutant 102) turns the load enable of the second
  slice of ``error_slice_f6`` around, so the slice keeps a stale product.
  That moves the refined reciprocal by at most one step, and only for
  pixels near a rounding boundary, so a small logo seldom shows it. The
  full-view frame of ``short_lines`` samples a textured grid at every pixel
  of a 256 x 128 view and catches it.
* The AXI master's turn flag inverted (mutant 105) lets the last winner of
  the read address channel win again while both requests wait. The
  interface specification requires the master to alternate (Requests that
  meet), so this is a fault that no run of release 1.0's bench catches.
  Release 1.2's ordering check catches it (see Release 1.2).
* The writer's last-beat register with its load condition inverted
  (mutant 106) loads ``aw_len`` in every waiting cycle except the one that
  starts a burst. ``aw_len`` follows the line length, which changes only at
  a reader swap, and that swap waits until the writer has been idle for
  three cycles. The cycles before every start therefore load the same
  value, and the register always holds the right last beat. This is an
  argument, not a proof.
* The overflow flag is the same mutant 20 as above.

Checks of our own
-----------------

The sign-off command covers the benches on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout and the decks. We run short
checks of our own beside it, and each has a target that plants a fault in a
copy and must see the check fail.

=========================  =================================================  ==========================
target                     what it checks                                     planted fault
=========================  =================================================  ==========================
``make xcheck``            Icarus run of the RTL from unknown state: no       lost reset of
                           control output is unknown after reset              ``m_axi_arvalid``
``make check-floorplan``   placed design against the floorplan and scan       turned bank, pin on the
                           targets (utilization, keep-outs, pin sides, macro  wrong edge, chain ending
                           orientation, chains and their ends, layers), and   on a synchronizer, M8,
                           every supply pin on a supply net                   a buffer's VDD on no net
``make check-targets``     final database: the same, plus SLVT share and      SLVT cells, a video
                           each clock's skew and insertion delay at both      output on the south edge
                           corners from sign-off's SPEF
``make scan-sim``          Verilator run of the final netlist in shift        chain 2 skips one flop
                           mode through all eight chains, against each
                           chain's length, clock and inversion in the
                           database
``make bench-faults``      the testbench's own checks of write holds, reset   three cases with one
                           phases and the full-view rate                      control word changed
``make check-lef``         the abstract LEF's size and pins against the       ``vin_tvalid`` on M6
                           database, edge by edge and layer by layer
``make check-liberty``     each Liberty view's ports, clocks and port         a view written with
                           slacks against the database with its SPEF          ``set_driving_cell``
``make check-sdc``         each integration SDC against the final netlist:    ``vout_tuser`` misspelled
                           no unmatched name, no unconstrained endpoint
``make unit-size``         every synthesized module belongs to a unit and     the smoother renamed
                           the units add up to the netlist
=========================  =================================================  ==========================

The scan simulation runs the netlist with cell models that Yosys builds from
the kit's Liberty, and a clock gate model of our own. It shifts a random
pattern of each chain's length plus 256 bits with ``scan_en`` held at 1, and
runs ``clk_fabric`` at a different period from ``clk_core`` so that a flop
on the wrong clock corrupts its chain. It has no unknown values (flops start
from random state instead), no capture cycle and no timing, so hold on the
scan paths is left to the sign-off timing in shift mode.

Release 1.1: output codes
-------------------------

The clip ECO of release 1.1 holds every output component to 4 to 1019 (see
Output codes in the specification). Its RTL, model and test changes are
patches in ``eco/clip/``, and ``make clip-src`` applies them in name order
to a copy in ``build/clip/src``, generates the copy's cases with the patched
model and points the copy's design description into it. The bench reads its
cases from the folder that ``+cases=`` names, so every run of the copy is
given the copy's cases. Nothing generated is committed.

The patched model clips each component of every output beat as its last
step, and its own examples gain one of the rule, run by ``make clip-bench``.
The sign-off command judges only the main bench's twelve runs in its bench
check, and an extra bench counts for coverage and mutants alone. The copy's
main bench therefore gives the slot of ``texchange`` to the new run
``clip``, and ``texchange`` joins ``dram_holds`` in the extra bench. It
exercises the generations of the texture cache, which the ECO does not
touch.

``clip`` has frames of 64 x 16 pixels, 25% output back-pressure and 13%
input starvation, 7,586 beats in all. In each part below, Y, Cb and Cr each
take all 1,024 codes over 1,024 pixels, in three different orders. Every
line of frames 0 to 4 has eight more pixels past the frame width, and each
frame two more lines past its height, with codes 0 to 5 and 1018 to 1023 in
each component. Frames 0 and 1 pass the video, and frames 2 to 4 mix it
with the graphic.

======================  ===============================================  =========  =========
part                    how the reserved codes are reached               pixels     changed
======================  ===============================================  =========  =========
before the first start  input codes out of frame                         1,024      22
of frame
frame 0                 input codes under a transparent graphic          1,024      22
frame 1                 input codes under an opaque graphic and a full   1,024      22
                        matte (1023)
frame 2                 a glow texel (255, 0, 255, 0) added to the       1,024      696
                        video with no matte, where the mix saturates
frame 3                 a glow texel (255, 255, 0, 0) likewise, whose    1,024      829
                        Cb (negative) clamps at 0 before the mix
frame 4                 opaque black under a matte of 1020, which keeps  1,024      16
                        3/1024 of the graphic, so that the mix lands
                        on 0 to 3 and 1020 to 1023
past width and height   input codes out of frame, frames 0 to 4          5 x 272    1,279
======================  ===============================================  =========  =========

The last column counts the beats whose expected output the clip changes,
2,886 of 7,504. In frame 2 the mix exceeds 1019 in 253, 349 and 411 pixels
for Y, Cb and Cr, and in frame 3 in 817, 4 and 45. In frame 4 it gives 4, 3
and 3 pixels below 4 and 1, 3 and 3 above 1019. A glow texel has color above
its alpha, as premultiplied graphics use for additive light, and only such a
texel saturates the mix. With color no larger than alpha the unclamped mix
never exceeds 1023, which we checked over every alpha and visibility at the
largest color and video.

Of the old runs, only ``regmap`` changes, in 10 of its 33,792 expected
beats, where random video under the opaque graphic leaves above 1019. Every
other case of the copy equals release 1.0's.

Release 1.0 against the clip cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clip-bench-on-release-1.0`` runs the copy's bench and cases on
release 1.0's RTL (``rtl/``). It passes only when the sign-off command's
bench check fails on exactly the runs whose expected output the clip
changes, and each of them first on a beat whose flags match and whose data
is the expected data before the clip. Its run on the copy above gave:

==============  =======================================================================
run             result on release 1.0
==============  =======================================================================
``clip``        fails at expected beat 0 (core cycle 44), the first pixel before the
                first start of frame: ``2bc00c00`` (Y 0, Cb 3) for ``2bc01004``
``regmap``      fails at expected beat 19,044 (core cycle 31,622): ``25a0affc`` (Y 1020)
                for ``25a0affb``
the other ten   pass
==============  =======================================================================

The bench stops a run at its tenth error, so only the first part of
``clip`` is seen to fail. That each later part differs from release 1.0
follows from the model, which is bit-exact with release 1.0 on the old
cases (the changed column above). The extra bench is not run by the bench
check, and its cases are the same as release 1.0's.

Function run of the copy
~~~~~~~~~~~~~~~~~~~~~~~~

``make clip-function`` builds the copy and runs the sign-off command's
lock, design, bench, mutants and coverage checks on it. On 1783f03, whose
RTL patch puts the clip ahead of the port register's load select, it gave
SIGNOFF PARTIAL with these figures (``build/signoff_runs/clip_function``).
The first RTL patch, with the clip behind the select, had given the same
figures on e9bb5cd, with branches at 98.31%:

=======================  ================  ==================
figure                   release 1.1 copy  bar
=======================  ================  ==================
mutants, all modules     26 of 30          26
mutants, control logic   18 of 20          14
lines                    98.97%            90%
branches                 98.30%            90%
=======================  ================  ==================

The survivors are the six of release 1.0 under new numbers. The arguments
above hold unchanged for five of them: the read enable of the second
incoming line buffer (4), bit 0 of the temporal blend's sum (7), the column
counter's reset value (9), the overflow flag of the outgoing line FIFO (20)
and the writer's last-beat register (107). The sixth is the AXI master's
turn flag (106), which that bench does not check.
No mutant of the default draw falls in the new clip logic, nor did one with
seeds 2 and 3, so the strength of ``clip`` against such mutants rests on its
stimulus. Before the first start of frame and in frames 0 and 1, every code
reaches the clip in every component, so a changed bound, comparison or
selection of the clip that alters any output beat shows as a mismatch. Seed
3 left a survivor in the graphic's lower clamp before the mix
(``vie_composite``), which no run reached. Frame 3 of ``clip`` was added for
it, and seed 3 then caught it (19 of 20 in control logic). The upper clamp
of the conversion stays unreached, because no 8-bit texel converts above
960.

``make clip-bench`` builds the copy, runs the copy's model examples and
then the lock, design and bench checks, in 56 s. The failing twin on
release 1.0 and the function run with mutants take 55 s and 4.7 minutes.
Release 1.2's copy holds these patches, and CI runs its checks instead
(Release 1.2).

Release 1.2: history flag, fabric reset and crossing FIFOs
----------------------------------------------------------

Release 1.2 mends four faults of release 1.1. A frame of height zero, or a
start of frame inside the last line, counted as complete, so the next frame
used history that was never written. The pixel issued in the cycle in which
the core first saw a fabric reset was blended with a history of zero. And a
reset of one domain cleared the pointers of its side of a crossing FIFO
before the other side was held in reset, so that side could see a false
entry for one cycle when the two bits' first stages resolved at different
edges. The patches in ``fix/`` apply after the clip patches, and ``make
fix-src`` builds the copy in ``build/fix/src`` as ``make clip-src`` does.
``fix/10_rtl.patch`` holds the RTL, and the others the model, bench and
cases.

The copy's bench adds these frames, appended to existing runs so that
every earlier expected beat stays as it was:

=================  ===================================================================
run                added frames
=================  ===================================================================
``core_reset``     after a last core reset, a frame of zero size (three lines of ten
                   pixels) and two 20 x 3 frames with ``HIST_VALID`` over a pattern in
                   DRAM at ``MATTE_BASE``. The first must run without history
``history``        24 x 3 frames cut inside line 2, after 12 pixels and after all 24
                   pixels without ``tlast``, each followed by a frame that must run
                   without history
``malformed``      a complete frame, then a frame of height zero and later one of
                   width zero, each followed by a ``HIST_VALID`` frame that must run
                   without history. Then 48 x 10 frames with history, hit by fabric
                   resets of 3, 4, 5 and 2 cycles in mid-line
``fabric_reset``   48 x 10 frames with history, hit by fabric resets of 5 and 2 cycles
                   in mid-line
``edges``          six frames eight lines high with history. The first changes the
                   texture, and in each of the others the second pixel misses on
                   three tiles while the history lines return
=================  ===================================================================

The model gained one rule: a frame of width zero never completes, as the
specification's Malformed streams says, and its examples check it. The
bench changes in four ways:

* A fabric reset that the case marks (bit 1 of reset word 0) is compared
  through. Format 4 of the case files adds ``alternate.hex``, the expected
  word without history of each pixel within 64 beats of such a reset. Such
  a pixel must match either word, and once a frame has matched its
  alternate, a later beat of that frame that uses history is an error.
* The AXI memory and the handshake rules of the AXI checker are reset as
  the integration notes require of the interconnect port, from the fall of
  ``rst_fabric_n`` until four ``clk_fabric`` edges after it rises. The rule
  that no valid or ready is high in a fabric reset follows the pin, from
  the fifth edge after its fall.
* At most two mismatches a frame are printed. Further ones fail the run
  without counting towards the stop at the tenth error, so that every
  faulty frame of a run is seen.
* After a fill, a history read that waits gets the read address channel
  next, because the master alternates between the two when both wait (see
  Requests that meet in the interface specification). The port shows a
  waiting history read only once it is granted, so the ordering check in
  ``tb/vie_tb_ar_order.sv`` judges a fill that follows a fill when the next
  history read arrives. Line ``y`` of a frame has waited in every cycle after
  line ``y - 1`` was taken in which at most three history bursts were
  outstanding, if it comes at the next address with the same length while an
  earlier history burst is still outstanding, ``y`` is at most 7 and a line
  is at most 32 words. A burst counts as ended once ``m_axi_rready`` has been
  high in a cycle after its last beat.

Release 1.1 against the new frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fix-bench-before`` runs the copy's bench and cases on release 1.1's
RTL (the copy without ``fix/10_rtl.patch``). It passes only when the bench
check fails on exactly ``core_reset``, ``fabric_reset``, ``history`` and
``malformed``. Its run on ab52219 gave:

=================  ===================================================================
run                first error on release 1.1
=================  ===================================================================
``core_reset``     beat 22,130 (core cycle 24,382), the first pixel of the frame after
                   the zero-size frame, blended with the DRAM pattern
``history``        beat 8,772 (core cycle 13,707), the frame after the cut frame
``malformed``      beat 7,331 (core cycle 10,547), the frame after the frame of
                   height zero
``fabric_reset``   beat 22,161 (core cycle 44,443): ``23ab5d83`` where ``2bda35e1``
                   with history or ``2c3a29e6`` without is allowed, the blend with a
                   history of zero
the other eight    pass
=================  ===================================================================

Crossing simulation
~~~~~~~~~~~~~~~~~~~

An RTL simulation in which every bit of a synchronizer takes its change at
the same edge cannot show the crossing fault. ``make crossing-sim`` builds
the copy's bench with ``tb/crossing/vie_sync_late.sv`` in place of
``vie_sync``. There each bit takes a change at the edge that the RTL takes
it, or one edge later, drawn at random for every bit and change from
``+sync_seed``, and a change never overtakes an earlier one. It runs
``core_reset``, ``fabric_reset``, ``crossing_core`` (eight core resets alone
in mid-frame, with preloads of 21 tiles so that the fill pointer stops off a
multiple of the FIFO depth) and ``crossing_fabric`` (eight fabric resets
alone, each while the first pixel of a frame waits for its history line,
with a memory latency of 300 cycles), with seeds 1 to 8. A checker on the
ports (``tb/crossing/vie_tb_crossing_check.sv``) adds three rules to the
bench's own:

* a history write goes only to a line that the input has closed since that
  address was last written, with the line's ``m_axi_awlen``;
* a fill reads only a tile of the last two frames' textures, and in a core
  reset never a tile already in the cache;
* near each fabric reset every output pixel is one of the outcomes that the
  case allows (``window.hex``), and history may be used only where that
  line's read had completed on the port before the reset.

``make crossing-sim-before`` runs it on the copy without the RTL fix and
passes only when it fails on a stale history write, a stale fill read and a
stale pixel, and on nothing but those and mismatched beats. On ab52219 it
failed all 32 runs, since that copy also fails the new frames of
``core_reset`` and ``fabric_reset``. Among the failures were a stale write in 5 of 8 seeds of ``core_reset``
and 7 of 8 of ``crossing_core``, a stale fill read in 8 of 8 of
``crossing_core``, and a pixel blended with a history of zero in 8 of 8 of
``crossing_fabric``. With the fix all 32 runs passed on the same commit.
Each target takes about a minute, most of it building the copy.

Only three of the crossings show the fault at the ports: the fill request
FIFO, and the descriptor FIFOs of both line FIFOs. The fault also opens in
the fill data FIFO and in both word pointers, where its effect is harmless
(a stale beat lands in a fill that is then cut, and a wrong space level is
seen only while the frame is dropped), so no check judges it there. The
resets of ``crossing_fabric`` must fall while the first pixel waits for its
history line, about 460 to 840 cycles into the frame, and are set at 540 to
750.

Function run of the copy
~~~~~~~~~~~~~~~~~~~~~~~~

``make fix-function`` gave SIGNOFF PARTIAL on ab52219
(``build/signoff_runs/fix_function``):

=======================  ================  ==================
figure                   release 1.2 copy  bar
=======================  ================  ==================
mutants, all modules     26 of 30          26
mutants, control logic   18 of 20          14
lines                    99.1%             90%
branches                 98.3%             90%
=======================  ================  ==================

The AXI master's turn flag inverted (106) is caught by ``edges``, whose last
frames trip the ordering check. Four survivors of all modules are release
1.0's under new numbers, and the arguments above hold for them: the read
enable of the second incoming line buffer (4), bit 0 of the temporal blend's
sum (8), the column counter's reset value (9) and the overflow flag of the
outgoing line FIFO (20). In control logic the writer's last-beat register
(107) survives as before. The other survivor (105) sets the parser's
start-of-frame flag on every pixel taken, not only on a start of frame. The
flag matters only between a core reset and the first start of frame after
it, and the active registers are zero in that time, so a pixel is out of
frame and no line can complete whatever the flag holds. The mutant is
therefore not seen at any output. This is an argument, not a proof.

Release 1.3: swaps at the end of a fabric reset
-----------------------------------------------

A swap that waits while the core sees the fabric in reset is acknowledged
at once, without the fabric side's take, so the fabric side never starts
that frame and writes none of its lines. In release 1.2 the core decided
whether the frame counted as written back one cycle later, at the swap
itself, from the reset status of that cycle. When the core stopped seeing
the reset in that cycle, the frame counted as clean and complete, and the
frame after it used history, reading a matte from before the reset.
``fix/20_swap_clean.patch`` records how the swap was acknowledged, and a
frame acknowledged without the take never counts as clean. This covers
the core's own wait for the echo after a core reset as well, which takes
the same path. The patch applies after ``fix/10_rtl.patch``. The other
decisions taken at a swap were read for the same cause and do not share
it: the frame's history use is set together with the acknowledge, and the
cache's invalidation after a fabric reset follows a flag that is set from
the first cycle of the reset status and cleared only by a swap outside it.

``fix/60_swap_reset.patch`` changes the bench and the cases in three ways,
as case format 5 (tests/cases/README.rst, Held fabric resets and history
rules):

* A fabric reset can hold the stream: the pin falls once the outputs and
  the memory port are quiet, at a set offset of the clock pattern, and the
  next beat is offered a set number of core cycles after the core has seen
  the pin rise.
* A history rule makes a frame use history if, and only if, the frame
  before it wrote all its lines at a given base since the last held reset,
  counted as line bursts on ``m_axi_aw*``. The frame's words without
  history are its alternates, and the bench fails a run whose rule frames
  did not run both ways.
* ``ctrl.hex`` has 4,096 words: up to 256 resets, then the frame table, and
  up to 200 rules in its last 800 words.

The ``swap`` run gains, after its 14 frames, a 24 x 4 frame that writes
back, and then 192 rounds, one for each of four offsets of the clock pattern
and each delay from 0 to 47 core cycles: a held fabric reset of three
fabric cycles, a frame that writes at one base, and a frame under a history
rule at a base of its own, which holds a pattern from ``mem.hex``. The
bench runs of sign-off are limited to twelve, so the sweep joins an
existing run rather than adding one, and the swap run's first 7,168
expected beats stay as they were.

``make fix-bench-before-swap`` runs the bench and cases on release 1.2's
RTL (the copy without ``fix/20_swap_clean.patch``) and passes only when
the bench fails on exactly ``swap``. ``make fix-bench-before`` now also
leaves out that patch, and passes only when ``core_reset``,
``fabric_reset``, ``history``, ``malformed`` and ``swap`` fail on release
1.1's RTL. Their runs on 21ff476 gave:

=================  ===================================================================
copy               result
=================  ===================================================================
release 1.2's RTL  ``swap`` fails from beat 8,320 (core cycle 17,505), the first pixel
                   of the frame after a swap acknowledged at the reset's end: with
                   history, where the frame before it wrote none of its four lines.
                   The other eleven runs pass
release 1.1's RTL  ``core_reset``, ``fabric_reset``, ``history`` and ``malformed`` fail
                   at the beats of the table above, and ``swap`` from beat 7,936 (core
                   cycle 15,882), the same fault. The other seven runs pass
=================  ===================================================================

On the copy, the 192 rule frames of ``swap`` ran 165 times with history and
27 times without (the function run below): the first frame of a round wrote
none of its lines for the delays 0 to 6 where the pin fell at fabric phases
0, 1 and 2, and 0 to 5 at phase 3, and all four of them otherwise.

Function run of release 1.3's copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fix-function`` gave SIGNOFF PARTIAL on the tree of 21ff476
(``build/signoff_runs/fix_function``):

=======================  ================  ==================
figure                   release 1.3 copy  bar
=======================  ================  ==================
mutants, all modules     26 of 30          26
mutants, control logic   18 of 20          14
lines                    99.4%             90%
branches                 98.5%             90%
=======================  ================  ==================

The survivors are those of release 1.2's copy, under the same numbers (4,
8, 9, 20, 105 and 107), and the arguments above hold for them.
``make crossing-sim`` passed its 32 runs and ``make crossing-sim-before``
failed as it must, on the same tree.

Known weaknesses
----------------

* The full-view frame of ``short_lines`` ran at 0.958 pixels per cycle
  from a cold cache (RTL bench, the run of the testbench changes that added
  it), above the 0.9 of the sustained run. The preload of a texture that
  covers the whole view still runs only in bank cycles that the pipeline
  leaves free, so a frame much shorter than 256 x 128 can end before the
  preload does and pays demand fills instead.
* The ordering check judges only a fill that follows a fill while a
  history read waits. A history read that follows a history read while a
  fill waits is not seen at the ports, because no port shows when a fill
  begins to wait.
* The crossing simulation shows the crossing fault in three of the six
  crossings that carry it (Crossing simulation above), and whether a run
  catches it depends on the seed.
* A history rule counts a line as written once its burst's address has
  been taken on ``m_axi_aw*``, not once an ``OKAY`` response has come back.
  The swap run has no write error region, so there the two agree, but a
  rule would not judge a frame whose write failed.
* The swaps at the end of a fabric reset are swept with resets of three
  fabric cycles only, and with the delay counted from the cycle in which
  the bench sees the pin rise.
