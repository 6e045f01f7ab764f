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
``history``        history turned on and off from frame to frame (review R6)
``edges``          logo crossing all four frame edges, footprints on texture edges and
                   tile corners, a horizon inside the frame, white logo over white
                   video at a transparent edge (review R3, premultiplied texels)
``core_reset``     ``rst_core_n`` alone in mid-traffic with fills and matte transfers
                   in flight, and a beat offered in the first cycle after it ends
                   (review R4, core reset and history)
``fabric_reset``   ``rst_fabric_n`` alone during the preload with fills, history reads
                   and write-backs in flight, then two frames with the same texture,
                   the second showing the whole logo (review R4, R5, R12)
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
                   frames at the largest width (768 pixels, 128-word lines)
=================  ===================================================================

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

  ======  ===================================================================
  word    meaning
  ======  ===================================================================
  0       format, 1
  1       number of stimulus beats
  2       number of expected beats
  3       output back-pressure: chance per cycle of ``vout_tready`` low, in
          256ths (0 = always ready)
  4       input starvation: chance per cycle of ``vin_tvalid`` low, in 256ths
  5       random seed
  6       ``vout_tready`` low for this many cycles after each output beat
          with ``tlast`` whose line is the last of a frame (0 = never)
  7       core reset: stimulus index at which ``rst_core_n`` falls, when
          that beat is next to be offered (FFFFFFFF = none)
  8       core reset length in core cycles
  9       stimulus index at which the stream resumes after the core reset
  10      fabric reset: stimulus index at which ``rst_fabric_n`` falls
          (FFFFFFFF = none)
  11      fabric reset length in fabric cycles
  12      expected index at which comparison resumes after a reset. Output
          beats from the reset to the first start of frame after it are not
          compared, and that start of frame is compared with this index
  13, 14  read error region, byte addresses ``[lo, hi)``, answered ``SLVERR``
  15, 16  write error region, byte addresses ``[lo, hi)``
  17      memory latency in fabric cycles (64)
  18      1 to interleave read data of IDs 0 and 1 beat by beat
  19      1 to print ``FIGURE pixels_per_cycle``
  20      number of frames ``F`` in the frame table
  21+     frame table, two words a frame: the stimulus index of the frame's
          first beat (its first configuration beat) and the expected index
          of its last output beat
  ======  ===================================================================

A frame's rate is its number of output beats divided by the core cycles from
the acceptance of its first stimulus beat to the output of its last beat.

Review findings
---------------

The review table in the design review document names the run that covers
each finding.
