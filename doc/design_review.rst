Dinuba-VIE design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each row below is a fault
they could show with a concrete case, the fix that the specification now
carries, and the run that covers it. A second reading of the plan found
the cases S1 to S5, which are handled the same way.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A history read waited for the ``B`` response of every earlier write.
       On 256-pixel lines with 80 ns latency, line y+1's history arrived
       about 276 ns after line y-1 freed its buffer, and the second frame of
       the workload ran at about 0.87 pixels per cycle.
     - Reads of a frame come after every write of the previous frame,
       because the reader swap waits for that write-back, and never wait
       for a write of their own frame. The bench's memory answers writes
       after 64 fabric cycles, as it does reads.
     - ``workload`` (rate of each frame), ``swap`` (frames two lines high,
       read after write through memory)
   * - R2
     - serious
     - Units swapped parameters when the start of frame reached them. A
       one-beat packet changing the key gain between two frames reached the
       key while the old frame's last pixels were still in later stages.
     - The parser holds each start of frame until the pipeline is empty,
       and every active register loads from its shadow in the same cycle.
     - ``swap``
   * - R3
     - serious
     - Unsigned 8.6 coordinates saturated pixels left of the logo to
       column 0 and smeared it, and a denominator at or below zero had no
       defined texel.
     - Signed 10.6 coordinates, an outside flag, and transparent texels
       outside the texture.
     - ``edges``
   * - R4
     - serious
     - A reset of one domain cleared one side of a crossing FIFO, which then
       showed stale entries or more entries than it holds.
     - Every crossing FIFO resets both sides when either domain resets and
       keeps valid and ready low until both have left reset. A side clears
       the pointers that the other samples only once the other is in reset.
     - ``core_reset``, ``fabric_reset``, and the crossing simulation with
       synchronizer stages that resolve late
   * - R5
     - serious
     - A fabric reset during the preload left four transparent holes in
       every later frame, and old-texture bursts still in flight validated
       their sets after a descriptor change.
     - Generation numbers on fills. A transparent completion is valid for
       the current frame only, and the first swap after a fabric reset
       invalidates every set.
     - ``fabric_reset``, ``texchange``
   * - R6
     - serious
     - The history reader took the new base and valid bit only when the
       start of frame reached the matte unit, so line 0 waited for a read
       never issued or blended an unwritten buffer.
     - The reader keeps its own copy, swapped before the parser admits the
       start of frame. The history check sits at the stall boundary.
     - ``workload``, ``history``
   * - R7
     - serious
     - With one line per buffer, 64-pixel lines with history ran near 0.55
       pixels per cycle.
     - Each direction's two buffers form one 256-word FIFO, and the reader
       fetches whole lines ahead.
     - ``short_lines``
   * - R8
     - serious
     - One value per 6-bit index needed 83 indices at K = 8 against 64.
     - Three words per class and two registers for each 40-bit coefficient,
       which fits K = 12.
     - ``regmap``, and the synthesis check at K = 12
   * - R9
     - serious
     - The north edge held four banks with channels, four line buffers and
       250 AXI pins, leaving about 12 um for the pins.
     - Line buffers stacked in one column, no ``R90``, AXI pins spread over
       the macros on M5 and above.
     - The placed floorplan, and the floorplan check
   * - R10
     - serious
     - A grid fed at every M9 strap showed well under 1% of drop and hid
       the processor's own drop.
     - The drop is judged with feed points on M9 at a stated pitch, and the
       integration notes give the block's figure.
     - ``make ir-estimate`` on the placed grid with bumps every 50 um
       (1.63% on VDD), the sign-off drop check of the first clean
       build (2.80%), and of the clean build of d1f720b with M5 straps
       over the macros (1.47%)
   * - R11
     - minor
     - A Gray pointer bit bounded at 1.0 ns could arrive after the next
       increment once launch skew is added.
     - Gray pointer bits are bounded at 0.8 ns.
     - The constraints, and the early sign-off constraint checks
   * - R12
     - minor
     - A write-back dropped by a fabric reset left DRAM with lines of two
       frames, and the next frame blended that mix.
     - A sticky flag forces history off for the frame after a dropped
       write-back.
     - ``fabric_reset``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Straight-alpha texels filtered against transparent black darkened
       every logo edge, and the composite then applied coverage a second
       time. White over a white line came out near 722 instead of 940.
     - Texels are premultiplied, and the composite scales the graphic's
       offsets by alpha.
     - ``edges``, and the model's own examples
   * - S2
     - serious
     - After a fabric reset alone, bursts accepted before the reset
       returned as the data of new fills, and a cut write left the
       interconnect waiting.
     - The fabric reset must also reset the attached interconnect port,
       which the interface specification states.
     - ``fabric_reset``
   * - S3
     - serious
     - After a fabric reset in mid-frame, the reader never fetched the last
       line and the next start of frame waited for its swap forever.
     - While the fabric domain is in reset the reader swap completes at
       once with history off.
     - ``fabric_reset``
   * - S4
     - serious
     - After a core reset alone, the next frame blended a matte history
       mixed from two frames.
     - The history-off flag is set by a reset of either domain and cleared
       only by a complete write-back.
     - ``core_reset``
   * - S5
     - serious
     - Registers behind clock gates got no clock edge during synchronous
       reset and kept power-up values, which could hang the first frame.
     - Each functional clock gate's enable includes the domain's
       synchronized reset.
     - ``core_reset``, which resumes after a long core reset with a packet
       that leaves registers at their reset value, and the sign-off
       gate-level runs from random starts (not yet run)
