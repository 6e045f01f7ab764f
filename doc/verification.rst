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
                   history reads and write-backs in flight, and pulses of one and
                   three cycles in later frames. The one-cycle pulse falls at the
                   clock phase at which the core sees it last (review R4, R5, R12)
``texchange``      a 32 x 32 frame ending with fills outstanding, then a texture
                   change (review R5, generation numbers)
``short_lines``    all-hit frames 64 pixels wide with history, which report their rate
                   (review R7)
``stalls``         random output back-pressure and input starvation
``malformed``      early and late ``tlast``, a missing start of frame, a start of frame
                   before the last line, a packet without ``tlast``
``axi_errors``     read errors on a fill and on a history line, a write error, and read
                   data of the two IDs interleaved by beat
``regmap``         every register written, every class enabled with the design's ``K``,
                   frames at the largest width (768 pixels, 128-word lines). Then key
                   sweeps of random pixels under an opaque graphic, one with every
                   class and one for each class alone against a constant score
=================  ===================================================================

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
  set conflict, and for frames of fewer than 4,096 pixels, which may end with
  fetches still in flight.
* Runs that print the rate fail below 0.9 pixels per cycle.

Without a hold, the block is a queue in front of a fixed pipeline, so a pixel
leaves ``LATENCY`` cycles after its acceptance or one cycle after the pixel
ahead of it, whichever is later. In the frames named for the exact check
this must hold for every pixel except the first of the frame and one that
follows a configuration beat, and at least one pixel must leave exactly
``LATENCY`` cycles after its acceptance. In the frames named for the miss
bound, the delay beyond that rule must stay within 300 cycles, and at least
one miss must be seen. The generator asserts that every miss there needs a
single tile and comes at least 16 pixels after the one before. Both checks
need a run without resets and without output back-pressure. The hit latency
is 28 cycles.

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
  0        format, 2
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
  16       number of resets ``R``, at most 4
  17-36    reset table, five words a reset (unused words FFFFFFFF)
  37       number of frames ``F``
  38+      frame table, four words a frame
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
and 16 of 20 in control logic (commits 3e92bdc and dc1887c). The four survivors of the
first group were worked through by hand, and none of them was seen to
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
* The overflow flag of the outgoing line FIFO would need the FIFO to fill
  while the memory holds off writes for a whole line, since a line is let in
  only with at most 120 of 256 words in use. The bench's memory never holds
  off writes, so no run reaches it. This is an argument, not a proof.

Four survivors of the control group (the blend's pending flag, a warp
register's reset, the AXI master's turn flag and the writer's last-beat
register) were not worked through, because the control bar is met without
them. The AXI master's turn flag changes only the order of read requests,
which the port shows one at a time.

Checks of our own
-----------------

The sign-off command covers the benches on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout and the decks. We run four
short checks of our own beside it, and each has a target that plants a
fault in a copy and must see the check fail.

=========================  =================================================  ==========================
target                     what it checks                                     planted fault
=========================  =================================================  ==========================
``make xcheck``            Icarus run of the RTL from unknown state: no       lost reset of
                           control output is unknown after reset              ``m_axi_arvalid``
``make check-floorplan``   placed design against the floorplan and scan       turned bank, pin on the
                           targets (utilization, keep-outs, pin sides, macro  wrong edge, chain ending
                           orientation, chains and their ends, layers)        on a synchronizer, M8
``make check-targets``     final database: the same, plus SLVT share and      SLVT cells, a video
                           each clock's skew and insertion delay at both      output on the south edge
                           corners from sign-off's SPEF
``make scan-sim``          Verilator run of the final netlist in shift        chain 2 skips one flop
                           mode through all eight chains, against each
                           chain's length, clock and inversion in the
                           database
=========================  =================================================  ==========================

The scan simulation runs the netlist with cell models that Yosys builds from
the kit's Liberty, and a clock gate model of our own. It shifts a random
pattern of each chain's length plus 256 bits with ``scan_en`` held at 1, and
runs ``clk_fabric`` at a different period from ``clk_core`` so that a flop
on the wrong clock corrupts its chain. It has no unknown values (flops start
from random state instead), no capture cycle and no timing, so hold on the
scan paths is left to the sign-off timing in shift mode.

Known weaknesses
----------------

* A texture that covers the whole view preloads only in bank cycles that
  the pipeline leaves free. In an early layout of ``edges`` the 32-tile
  preload ran past the end of a 6,144-pixel frame. Such frames still
  complete through demand fills, but their rate is not measured.
* The one-cycle fabric reset pulse catches the lost reset echo only at one
  of the four phases of the two clocks, so the bench fixes that phase.
