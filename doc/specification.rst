Dinuba-VIE specification
========================

Dinuba-VIE inserts a perspective-correct logo into one camera feed. Each
pixel of the incoming video is scored against a set of color classes to
decide whether a player or the ball hides the pitch there. The logo is
sampled from a texture in DRAM through the camera's homography and mixed
into the video under the resulting occlusion matte. The block is an ASAP7
hard macro named ``dinuba_vie``, placed flat, and the processor instances it
four times.

This document is the plan of the block and the reference for its model and
testbench. The ports, the registers and the order of conflicting requests
are specified in the interface specification. Every arithmetic step below
is exact. The reference model in ``model/`` follows it step by step, so the
netlist output is bit-exact against it.

Clocks, resets and modes
------------------------

==================  ==========  ===========================================================
name                kind        use
==================  ==========  ===========================================================
``clk_core``        clock       1.0 GHz. Video ports, pixel pipeline, cache banks, core
                                side of the line buffers
``clk_fabric``      clock       800 MHz, asynchronous to ``clk_core``. AXI4 master, fabric
                                side of the line buffers
``rst_core_n``      reset       active low, asynchronous at the pin
``rst_fabric_n``    reset       active low, asynchronous at the pin
``func``            mode        ``scan_en`` = 0, both clocks at speed
``shift``           mode        ``scan_en`` = 1, both clocks at 100 MHz
==================  ==========  ===========================================================

A reset must be held low on its pin for at least two cycles of the pin's own
clock. Each reset pin is sampled by a two-flop synchronizer in its own
domain, followed by a third flop that stretches every reset to at least two
cycles, so that the other domain always sees it. Every control flop of the
domain resets synchronously from this output, so a reset takes effect two or
three clock edges after the pin falls and ends three or four edges after it
rises. Data storage that is always written before it is read (FIFO words,
read data registers, pipeline data behind a valid bit) has no reset. No flop
has an asynchronous reset, because the ASAP7 scan flops have none.

Every signal that crosses between the two domains goes through a
synchronizer or a Gray-coded FIFO pointer, each behind a wrapper module. A
crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, at 0.8 ns on Gray pointer bits and 1.0 ns
elsewhere. Gray bits get the tighter bound so that launch skew cannot break
the one-bit-change rule. There are no clock groups and no blanket false
paths.

Each domain sees the other's reset as a synchronized status bit
(``core_in_reset`` in the fabric domain, ``fabric_in_reset`` in the core
domain), which returns to its origin as an echo. A domain sends its reset
on until the echo has risen, so the status is set while the other domain's
synchronized reset is asserted or its echo has not yet risen, and for two
cycles after that.

Every crossing FIFO resets both of its sides when either domain resets,
from its own reset or from the synchronized status of the other, and keeps
its valid and ready low until both sides have left reset. A side in reset
clears the pointers that the other side samples only once it knows that
the other side is in reset too, from the other domain's reset copy or from
the echo of its own reset. Each bit of a synchronizer may resolve one edge
later than another, so a pointer cleared any earlier could reach a live
side ahead of the reset status and show it a false entry. The other side
then stays in reset until the cleared pointer has reached it, so its two
pointers never disagree while either side is live.

Per-frame parameters are held in shadow and active registers clocked
through integrated clock gates. A gate is enabled by a register write, a
frame swap, or the domain's synchronized reset. The reset term makes sure
that every gated register receives clock edges while reset is asserted,
so it never keeps a power-up or pre-reset value. The reset synchronizer
holds reset for at least two cycles, which is enough for one edge.

Data formats
------------

Video
~~~~~

A pixel is 10-bit YCbCr 4:4:4, packed as Cr in ``tdata[29:20]``, Cb in
``tdata[19:10]`` and Y in ``tdata[9:0]``. Values are unsigned, 0 to 1023.
The block does not clip video to the legal range. Each value passes
unchanged where no graphic is mixed, except that from release 1.1 the
output never carries the codes that SDI reserves (see Output codes).

Texels
~~~~~~

A texel is RGBA8888 with **premultiplied** color: R, G and B have already
been multiplied by A, so a valid texel has R, G and B no larger than A. A
texel occupies 32 bits, R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24.
Filtering premultiplied texels against transparent black keeps the color of
an edge, and the composite stage scales the graphic's color offsets by
alpha.

Coordinates
~~~~~~~~~~~

Texture coordinates ``u`` and ``v`` are signed fixed point with 10 integer
and 6 fraction bits (16 bits in all, range -512 to +511.984). Texel ``(i,
j)`` covers the square from ``i`` to ``i + 1`` in ``u``, so its center lies
at ``i + 0.5``.

Matte values
~~~~~~~~~~~~

The occlusion alpha, the smoothed alpha, the history and the matte are
10-bit unsigned values. 0 means open pitch, where the logo is visible, and
1023 means fully occluded by a player.

Rounding
~~~~~~~~

All rounding is round half up, written here as ``(x + 2^(n-1)) >> n`` with
``>>`` an arithmetic shift (floor). Saturation clamps to the stated range.

Pixel positions
---------------

The parser counts a position ``(x, y)`` for every pixel beat. A beat with
``tuser[0]`` (start of frame) set has position (0, 0). After a beat with
``tlast`` set, the next pixel has ``x`` = 0 and ``y`` one higher. Otherwise
``x`` increases by one. ``x`` and ``y`` saturate at 1023 and 4095.

A pixel is **in frame** when ``x < FRAME_WIDTH`` and ``y < FRAME_HEIGHT``
and a start of frame has been seen since reset. Only pixels in frame are
keyed, warped, mixed and written to the matte history. A pixel that is not
in frame leaves the block with its video unchanged.

Configuration
-------------

A configuration beat (``tuser[1]`` = 1) carries a 6-bit register index in
``tdata[29:24]`` and a 24-bit value in ``tdata[23:0]``. It is written to the
shadow register of that index in the cycle it is accepted, and it is not
forwarded to the output. ``tlast`` marks the end of a packet but has no
other effect. Configuration beats may arrive at any time between two
frames. A beat that arrives in the middle of a frame is written to the
shadow register as well, and takes effect at the next swap.

A start-of-frame pixel waits at the head of the four-entry input buffer,
which takes up to three beats behind it before ``vin_tready`` falls, until
two conditions are met: the pixel pipeline holds no pixel of the old frame,
and the history reader is ready to swap (see Matte history).
Every active register then loads from its shadow in the same cycle, and the
start-of-frame pixel enters F0 in the next cycle. The tail of the old
frame never sees new values, whichever stage reads them. With no write-back
outstanding, the drain and the handshake with the fabric domain cost about
40 cycles per frame.

A configuration beat in the middle of a line does not move ``x``. Frame
width and height are clamped to 768 and 2048 when the shadow register is
written, and ``KEY_ENABLE`` bits of classes at or above ``K`` are ignored.

Register reset values are all zero. With zero registers every pixel is out
of frame (width 0), so video passes unchanged.

Warp
----

The homography maps pixel ``(x, y)`` to

| ``Nu = A x + B y + C``
| ``Nv = D x + E y + F``
| ``Dn = G x + H y + I``

computed exactly in 40-bit two's complement arithmetic (modulo 2^40). A, B,
D, E, G and H are signed 24-bit registers, C, F and I signed 40-bit, each
split over two registers. The warp steps the three sums by A, D and G per
pixel and by B, E and H per line, which gives exactly these values.

The texture coordinate is ``u = Nu / Dn`` and ``v = Nv / Dn`` in texels.
Because the ratio does not change when all nine coefficients are scaled
together, the host chooses a scale that keeps ``Dn`` between 2^16 and 2^39.

Reciprocal
~~~~~~~~~~

1. If ``Dn < 2^16`` (also when negative), the pixel is **outside**.
2. ``p`` is the position of the leading one of ``Dn`` (16 to 38).
3. The mantissa ``m = Dn >> (p - 15)`` has 16 bits with bit 15 set.
4. The seed index is ``k = m[14:8]`` and the seed is
   ``r0 = SEED[k] = floor(2^16 * 128 / (128 + k + 0.5) + 0.5)``, a 16-bit
   value from 65281 (k = 0) down to 32832 (k = 127).
5. One Newton step. ``t = m * r0`` (32 bits), ``err = 2^31 - t`` (signed),
   ``r1 = r0 + ((r0 * err + 2^30) >> 31)``. ``r1`` approximates
   ``2^31 / m``. Over every mantissa it lies in [2^15, 2^16 - 1] and
   ``err`` within 2^23 of zero, so 16 and 24 bits hold them.

Quotient
~~~~~~~~

6. ``nu = Nu >> (p - 14)`` and ``nv = Nv >> (p - 14)`` (arithmetic shifts).
   If either does not fit in signed 25 bits, the pixel is outside.
7. ``u = (nu * r1 + 2^23) >> 24`` and ``v = (nv * r1 + 2^23) >> 24``. If
   either does not fit in signed 16 bits, the pixel is outside.

The result is ``u`` and ``v`` in signed 10.6 format, and the outside flag.
An outside pixel gets a transparent graphic. Steps 2 to 7 are defined for
any ``Dn`` of at least 2^16 and any ``Nu`` and ``Nv``.

Texture cache
-------------

Texture layout
~~~~~~~~~~~~~~

The texture is at most 256 x 256 texels, cut into tiles of 8 x 8. Its size
is ``TEX_WT`` x ``TEX_HT`` tiles (1 to 32 each), so it is ``8 TEX_WT``
texels wide and ``8 TEX_HT`` high. Tile ``(tx, ty)`` is 256 bytes at byte
address ``TEX_BASE * 256 + ty * 8192 + tx * 256``. Rows of tiles are
therefore 8 KB apart whatever the texture's width.

A tile is one 32-beat burst of 64-bit beats. Beat ``b`` (0 to 31) holds the
texels of row ``r = b[4:2]`` with ``x0 = b[1]`` and ``h = b[0]``. Its bits
31:0 are texel ``(4h + x0, r)`` and bits 63:32 texel ``(4h + x0 + 2, r)``,
with coordinates inside the tile. Each beat is one bank word.

Banks and sets
~~~~~~~~~~~~~~

A texel at texture coordinate ``(X, Y)`` lives in bank ``2 Y[0] + X[0]``.
The four banks are single-port 256 x 64 SRAMs (``fakeram_256x64``). The
cache is direct mapped with 32 sets. The set of tile ``(tx, ty)`` is
``{ty[1:0], tx[2:0]}``, and its tag is ``{ty[4:2], tx[4:3]}``. Within a
bank, set ``s`` owns words ``8 s`` to ``8 s + 7``, and the texel is at word
``{s, Y[2:1], X[2]}`` in lane ``X[1]`` (lane 0 is bits 31:0).

Footprint
~~~~~~~~~

The bilinear footprint of ``(u, v)`` starts at ``ub = u - 32`` and ``vb =
v - 32`` (half a texel, in 10.6 units). Its corner is ``X0 = ub >> 6``,
``Y0 = vb >> 6``, and its weights are ``fx = ub[5:0]`` and ``fy =
vb[5:0]``. The four texels are ``(X0, Y0)``, ``(X0+1, Y0)``, ``(X0, Y0+1)``
and ``(X0+1, Y0+1)``, which always lie in four different banks. Their tiles
always lie in different sets, so a footprint never conflicts with itself.

A texel with ``X < 0``, ``X >= 8 TEX_WT``, ``Y < 0`` or ``Y >= 8 TEX_HT``
reads as transparent black (0, 0, 0, 0). It needs no tag and no bank read.
A texel inside the texture whose tile is not cached is a **miss**.

Fills
~~~~~

A miss holds the front of the pipeline (see Pipeline). The cache requests
the missing tile, marks its set invalid and pending with the new tag, and
the fill engine reads the tile with a 32-beat burst on ID 0. The engine
keeps up to four bursts outstanding. Each beat is written into its bank in
a cycle in which the pipeline does not read that bank, because pipeline
reads always win. When all 32 beats are written, the set becomes valid,
provided that the fill's generation number is still current.

A bank word of a set is never written between a pixel's tag check that hit
that set and that pixel's bank read. A fill writes only a set that is
invalid, and the cache delays a fill write to a set while a pixel that hit
the set's old tile is still between its tag check and its bank read.

Generation and preload
~~~~~~~~~~~~~~~~~~~~~~

The texture descriptor is ``TEX_BASE`` and ``TEX_SIZE``. At a frame swap
whose descriptor differs from the active one, every set is invalidated and
the generation advances. Each outstanding fill carries a flag that says
its generation is current, and the flag is cleared whenever every set is
invalidated, which behaves like an unbounded generation number that cannot
wrap while a fill is outstanding. The beats of a fill whose generation
is no longer current are discarded, and its set is left as it is, so a
burst of an old texture never writes a bank or marks a set valid after a
descriptor change. Tags persist across frames while the descriptor does not
change.

After such a swap, and after the first swap that follows a fabric reset,
the cache preloads the tiles of the first 8 x 4 window,
``ty`` 0 to 3 and ``tx`` 0 to 7, in that order (``tx`` fastest), skipping
tiles outside the texture and tiles whose set is already valid or being
filled. Demand fills go ahead of the preload. Without a
preload a cold frame would spend about 32 x 130 cycles in misses.

Failed fills
~~~~~~~~~~~~

A fill whose burst returns an error response (``SLVERR`` or ``DECERR``) on
any beat, or that is cut short by a fabric reset, completes as transparent.
Its set becomes valid with the tile's tag, but every texel of it reads as
transparent black until the next frame swap, which invalidates the set
again, so the tile is fetched anew in a later frame. The pixels that waited
for the fill therefore proceed with transparent texels, and the block never
waits on a failed fill. While the fabric domain is in reset, a miss
completes in the same way without a request. The first frame swap after a
fabric reset invalidates every set.

Bilinear filter
---------------

With the four texels ``t00 = (X0, Y0)``, ``t10 = (X0+1, Y0)``, ``t01 =
(X0, Y0+1)`` and ``t11 = (X0+1, Y0+1)``, each channel ``c`` of R, G, B and
A is filtered in two lerp stages:

| ``h0 = (t00 (64 - fx) + t10 fx + 32) >> 6``
| ``h1 = (t01 (64 - fx) + t11 fx + 32) >> 6``
| ``g = (h0 (64 - fy) + h1 fy + 32) >> 6``

The result is 8 bits without saturation. An outside pixel's filtered texel
is (0, 0, 0, 0) whatever the texels.

Key
---

The key scores each in-frame pixel against ``K`` color classes. ``K`` is a
design parameter from 4 to 12. Class ``k`` has a Y mean, a Cb mean and a Cr
mean (10 bits each), a signed 13-bit bias, a foreground flag and three
8-bit weights. A class is used when its bit in ``KEY_ENABLE`` is set.

For a used class, with ``dY = |Y - Ym|`` and likewise for Cb and Cr (10-bit
magnitudes):

| ``qY = (dY^2 + 128) >> 8`` (12 bits), likewise ``qCb`` and ``qCr``
| ``score = wY qY + wCb qCb + wCr qCr + 64 bias`` (signed 24 bits)

``sb`` is the lowest score of the used background classes (flag 0) and
``sf`` the lowest of the used foreground classes (flag 1). A class that is
not used, and an empty set of classes, counts as the score 2^22 - 1.

| ``d = sb - sf``, saturated to -32768 to +32767
| ``o = ((d * KEY_GAIN + 512) >> 10) + KEY_OFFSET``, saturated to 0 to 1023

``KEY_GAIN`` is unsigned 10 bits and ``KEY_OFFSET`` signed 11 bits. A pixel
closer to a foreground class than to every background class therefore gets
a high occlusion alpha ``o``.

Matte
-----

Smoothing
~~~~~~~~~

The occlusion alpha is smoothed along the line with the 4-bit coefficient
``SMOOTH`` (``c`` below):

| ``s(x) = ((16 - c) s(x-1) + c o(x) + 8) >> 4``, with ``s(-1) = o(0)``

The recursion restarts at the first pixel of every line (``x`` = 0). It
needs no saturation, because the result lies between ``s(x-1)`` and
``o(x)``. With ``c`` = 0 the whole line takes the first pixel's value.

Temporal blend
~~~~~~~~~~~~~~

With history in use for the frame (see Matte history), the matte blends
the smoothed alpha with the history value ``h`` of the same pixel from the
previous frame, using the 4-bit coefficient ``BLEND`` (``t``):

| ``m = ((16 - t) s + t h + 8) >> 4``

Without history, ``m = s``. Every in-frame pixel's matte is written back to
DRAM as the next frame's history, whether history was used or not.

Composite
---------

The filtered texel (premultiplied R, G, B and alpha A) is converted to
premultiplied 10-bit YCbCr with BT.709 coefficients for video range. Each
sum is saturated to 0 to 1023:

| ``GY  = (2991 R + 10064 G + 1016 B + 1028 A + 2048) >> 12``
| ``GCb = (-1649 R - 5547 G + 7196 B + 8224 A + 2048) >> 12``
| ``GCr = (7196 R - 6536 G - 660 B + 8224 A + 2048) >> 12``

The constants 1028 and 8224 are the video offsets 64 and 512 scaled by
4096 / 255, so that the offsets are premultiplied by alpha as the color
is. An opaque white texel gives (940, 512, 512) and opaque black (64, 512,
512).

The visibility is ``w = 1023 - m`` and the mix uses

| ``W = w + (w >> 9)`` (0 to 1024)
| ``Ap = A + (A >> 7)`` (0 to 256)
| ``op = (Ap W + 128) >> 8`` (0 to 1024)
| ``out = (G W + V (1024 - op) + 512) >> 10``, saturated to 1023

for each of Y, Cb and Cr, with ``G`` the graphic's component and ``V`` the
video's. A transparent graphic (all zero) leaves the video exactly
unchanged, and so does a fully occluded pixel (``m`` = 1023). An opaque
white texel over white video stays white at every opacity.

Output codes
------------

The output stream goes onto SDI, which reserves the 10-bit codes 0 to 3 and
1020 to 1023 for its timing reference signals. From release 1.1, every
component (Y, Cb and Cr) of every output beat lies in 4 to 1019. A value
below 4 leaves as 4 and a value above 1019 leaves as 1019, whether the pixel
is in frame or not and whether it was mixed or passed through. For example,
a pixel out of frame with Y = 2, Cb = 1023 and Cr = 600 leaves as Y = 4,
Cb = 1019 and Cr = 600.

The clip is the last step before the port. The key, the matte and its
history see the input video, and the mix is computed as above. Where this
document says that video passes unchanged, that holds before the clip.
Flags, latency and throughput are not affected.

Release 1.0 has no clip and can emit the reserved codes. Pixels out of
frame, a transparent graphic and a fully occluded pixel pass the input video
unchanged, so a reserved input code leaves as it came. A mix under a nearly
full matte stays close to the video and can land on a reserved code too,
and a graphic whose color exceeds its alpha (additive light) over bright
video saturates the mix at 1023.

Matte history
-------------

The previous frame's matte lives in DRAM. Each 64-bit word holds six
values, pixel ``6j + i`` in bits ``10 i + 9`` to ``10 i`` of word ``j``.
Bits 63:60 are zero in DRAM. A line of ``FRAME_WIDTH`` pixels takes ``L =
ceil(FRAME_WIDTH / 6)`` words, 128 at 768 pixels and 43 at 256. Line ``y``
starts at byte address ``MATTE_BASE * 1024 + 1024 y``, so no burst crosses
a 4 KB boundary. Lanes past the line's end in its last word are written as
zero.

Use of history
~~~~~~~~~~~~~~

History is used for a frame when ``HIST_VALID`` is set at its swap and the
sticky **history-off** flag is clear. The flag is set by a reset of either
domain (its reset value is 1), and by any frame that is not complete (see
Malformed streams) or whose write-back was not completed: a frame cut short
by a reset, a start of frame that arrives before the frame's last line, or
a write that returns an error response.
The flag is cleared when a complete frame has written back all its lines
with ``OKAY`` responses. Because the reader swap waits for the old frame's
write-back, the flag is settled when the next frame's history use is
decided. The frame after a dropped or damaged write-back
therefore runs without history, because DRAM then holds a mix of two
frames' lines.

Reader
~~~~~~

The history reader in the fabric domain has its own copy of ``MATTE_BASE``,
``FRAME_WIDTH``, ``FRAME_HEIGHT`` and the history-use bit of the frame. It
fetches whole lines (one burst of ``L`` beats on ID 1) into the incoming
line FIFO as space allows, ahead of the pixels that use them, and reads
nothing for a frame that runs without history.

The reader takes the next frame's values at a **reader swap**, which
happens while the next start of frame waits at the parser with the pipeline
empty. The reader swap waits until the reader has no read outstanding and
the writer has drained the outgoing FIFO and received the ``B`` response of
every line of the old frame. It then decides the history use of the new
frame from ``HIST_VALID`` and the history-off flag, and the parser admits
the start of frame only after this. Every read of a frame therefore comes
after every write of the previous frame, and no read waits for a write of
its own frame. A frame's write-back drains while its pixels flow, so the
wait at the frame boundary is about one burst and one memory round trip.

A start of frame that arrives before the old frame's last line stops the
reader from issuing reads for the old frame. At every frame swap the
pipeline discards whatever the incoming FIFO still holds of the old frame.
When the fabric domain is in reset, the reader swap completes at once with
history off, so video keeps flowing.

A history read that returns an error response delivers its line as zero.

The pipeline uses a line's history only once the whole line is in the
incoming FIFO. It checks this at the stall boundary, ahead of the line's
first pixel, because the blend sits in the back of the pipeline, which
never holds.

Writer
~~~~~~

The matte of each in-frame line is packed into words and pushed into the
outgoing line FIFO, together with its line number. A line is pushed once
its last in-frame pixel (``x = FRAME_WIDTH - 1``) has passed, or at an
earlier ``tlast`` or start of frame. The writer in the fabric
domain drains each whole line as one burst on ID 0 to its own address,
computed from the ``MATTE_BASE`` of the frame that produced it, since a
line may leave after the frame swap. A line that ends early (an early
``tlast``) is written in full, with zero for the pixels that never came.

Line FIFOs
~~~~~~~~~~

The two incoming line buffers (``fakeregfile_128x64``) form one 256-word
asynchronous FIFO, written from ``clk_fabric`` and read from ``clk_core``,
with the buffer chosen by the top address bit. The two outgoing buffers form
a second FIFO in the other direction. The producer publishes whole lines
through a small descriptor FIFO whose Gray pointers count lines, and the
consumer returns its word pointer in Gray code, one word a cycle, so that
every pointer changes one bit at a time. All pointers sit in flops. The line FIFOs always hold whole lines, so a 256-pixel
line (43 words) can have five lines in flight and a 768-pixel line two.

Pipeline
--------

One pixel enters per cycle. It carries its position, its start-of-frame
and end-of-line flags, its in-frame flag and a valid bit. The pipeline is
split at the tag check into a front and a back.

The front (input stage, warp, key scoring, smoothing and tag check) holds
as a whole when the pixel at the tag check misses, when the next line's
history is not yet in the incoming FIFO, when the outgoing FIFO has no room
for the next line, or when the output buffer has no credit for another
pixel. Each hold condition is a registered bit, because the hold fans out
to thousands of flops.

The back (bank read, lane select, two lerp stages, history blend,
composite and output buffer write) never holds. Pixels leave the front
only while the output buffer has room for every pixel in the back, so
``vout_tready`` low fills the buffer and then holds the front.

The latency on hits, from a pixel's acceptance on the input port to its
first cycle valid on the output port with ``vout_tready`` high, is fixed
and is stated in the interface specification. The exceptions are a start
of frame and the beats that the input buffer takes behind it while it waits
for the swap. They leave later by that wait. A miss adds the fill's round
trip, at most about 200 core cycles with the testbench's memory.

Throughput
----------

On cache hits the block takes and gives one pixel per cycle. The sustained
workload is two 256 x 128 frames, a 64 x 32 texture mapped onto a
perspective quadrilateral of about 180 x 60 pixels, a cold cache, and
history off and then on, with a memory that answers after 64 fabric
cycles. Its figure is the lower of the two frames' rates, each being
pixels out divided by core cycles from the frame's first configuration
beat to its last pixel out. The limit is 0.9 pixels per cycle.

Resets
------

A reset of one domain alone returns that domain to idle and leaves the
other running. No port accepts a transfer while the logic behind it is in
reset: ``vin_tready``, ``m_axi_rready`` and ``m_axi_bready`` are low, and
every valid is low.

Core reset
~~~~~~~~~~

The frame in progress is dropped. Pixels in the pipeline and the output
buffer are lost. Pixels accepted after the reset and before the next start
of frame are out of frame and pass unchanged. The shadow and active
registers return to zero, so the host must send a full configuration packet
before the next frame. The history-off flag is set. The fabric side
completes every AXI transaction already issued, discards its data, and
issues nothing new until the core has left reset. The first pixel or
configuration beat offered in the first cycle after the reset ends is
accepted once ``vin_tready`` rises, which is two cycles after the
synchronized reset ends. A pulse of two cycles on the pin may take effect
only after the pin has risen again, because the synchronizer samples it
late. A beat offered in that window, while
``vin_tready`` is still high, is accepted and then lost in the reset, so the
host waits for ``vin_tready`` to fall before it counts a reset as seen.

Fabric reset
~~~~~~~~~~~~

The AXI master returns to idle. The fabric reset must also reset the
attached interconnect port, which cancels every transaction outstanding on
it, because the master keeps no record of them across the reset. The core
domain keeps video flowing. Fills that are pending complete as transparent
texels for the pixels that wait on them (see Failed fills), the first frame
swap after the reset invalidates every set, the matte history of the
current frame is treated as absent, and its write-back is dropped. The
history-off flag is set, so the next frame runs without history too.

The frame hit is the one in the pipeline when the core sees the fabric
reset, even while the next start of frame waits in the input buffer. A
frame whose swap completes while the core sees the fabric in reset runs
without history and writes none back. It therefore counts as a frame whose
write-back was not completed, even when the core stops seeing the reset
before the frame starts, so the frame after it runs without history too.
The core sees the fabric in reset
from three or four fabric edges and then three core edges after
``rst_fabric_n`` falls, until four or five fabric edges and then five core
edges after it rises. A pulse that ends before the echo of the fabric's
reset has come back (see Clocks, resets and modes) is seen for longer, until
the same number of edges after the echo's return.

Malformed streams
-----------------

=====================================  ===============================================================
case                                   behavior
=====================================  ===============================================================
early ``tlast`` (short line)           The line ends there. The next pixel starts the next line.
                                       The matte write-back of the line is completed with zeros.
late ``tlast`` (long line)             Pixels at ``x >= FRAME_WIDTH`` are out of frame and pass
                                       unchanged.
more lines than ``FRAME_HEIGHT``       Lines at ``y >= FRAME_HEIGHT`` are out of frame and pass
                                       unchanged.
missing start of frame                 Pixels keep counting ``y`` past ``FRAME_HEIGHT``, so they
                                       are out of frame and pass unchanged until the next start
                                       of frame.
start of frame before the last line    The old frame ends. Its write-back is incomplete, so the
                                       history-off flag is set for the new frame.
``tlast`` on a configuration packet    Ends the packet. A configuration beat without any
missing                                ``tlast`` is still written.
AXI read error on a fill               The tile reads transparent for the rest of the frame.
AXI read error on history              The line's history reads as zero.
AXI write error on history             The next frame runs without history.
=====================================  ===============================================================

A frame is complete when a ``tlast`` has been seen on line
``FRAME_HEIGHT - 1`` before the next start of frame. Lines past the height
do not matter, and a frame with a height or width of zero never completes.
A start of frame in the middle of a line closes that line with the pixels
received so far, and the frame is then incomplete. A history read error on
any beat of a line's burst makes the whole line read as zero. History is
whatever DRAM holds at the new frame's ``MATTE_BASE``, which is the previous
frame's matte only when the base has not moved. After a fabric reset in
the middle of a frame, that frame uses no history from the reset on.

Every output beat corresponds to one input pixel beat, with the same
``tuser[0]`` and ``tlast``, so the output framing always equals the input
framing, whatever the stream's faults.

Size
----

``K`` is the sizing parameter (4 to 12, planned 8). The plan estimated about
2,500 cells for each class scorer, 7,000 for the warp, 7,000 for the
gather, 5,000 for the composite and 12,000 for configuration, DMA, the AXI
master and the crossings, about 50,000 at ``K`` = 8. The first synthesis
result and the chosen ``K`` are recorded in the section Measured size.

Measured size
~~~~~~~~~~~~~

The first synthesis of the whole block (Yosys with ABC's area script,
ASAP7 LVT at the slow corner, before scan) counted 74,352 cells at ``K`` = 8,
about 4,100 of them for each class scorer. Every step of ``K`` therefore
moves the count by about 4,100 cells, and ``K`` = 4 (about 58,000 cells)
comes nearest the planned 50,000. ``K`` is set to 4.

The flow's own synthesis (ORFS, LVT only, timing-driven mapping) counts more
cells than the area script. At ``K`` = 4 it gave 72,574 cells for the first
complete RTL and 78,306 once the front and back were cut into more stages
for 1.0 GHz, about 74,600 of them after placement without taps. The planned
size of the block is therefore corrected from 50,000 to about 75,000 cells,
10,400 um2 of standard cells, and the outline follows from that figure at
56% utilization.

The sign-off limits bound the count at 100,000 cells. That bound is a
ceiling set at twice the plan's 50,000, because synthesis settings alone
move the count by half, and it does not state the planned size, which is
the corrected figure above.

The table below splits the block by unit. It comes from ``make unit-size``,
which runs the flow's synthesis twice on the frozen RTL with the same
settings at ``K`` = 4, once flat and once with each unit kept as a module
of its own. The flat run gives the flow's 77,677 cells and 9,838.7 um2
before scan. The run with unit boundaries gives 85,741 cells, because the
mapper works on each unit alone and picks smaller gates. Before mapping the
two netlists differ by 0.6%, so the shares hold, and a unit's flat count is
about 0.906 times its row.

.. csv-table:: Cells, flops and standard-cell area by unit at K = 4
   :file: unit_size.csv
   :header-rows: 2

The warp (20,390 cells) and the key (20,155, of which 4,189 for each class
scorer) are almost half the block. Then come the gather (12,274), the
composite (8,868) and the crossings (6,409, mostly FIFO words held in
flops). Against the plan's estimates, the warp is nearly three times its
7,000 and each class scorer 1.7 times its 2,500, and the gather and the
composite are 1.75 times theirs. Configuration, history, line FIFOs, AXI
master and crossings together come to 16,774 against 12,000. The front
sideband, the minimum search, smoothing and blend, and the output buffer
(10,600 cells) were not in the plan's estimate. This is why the planned
50,000 cells became about 75,000.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that fixed the outline below. From then on,
an RTL change needs a reason from a report, the design review or a failing
test, and its commit message gives that reason.

=============================  =====================================
item                           value
=============================  =====================================
die                            188.892 x 144.720 um
``die_area_um2``               27,336.5
core                           184.572 x 140.400 um, 2.16 um margin
core aspect                    1.315
synthesized cell area          10,577.7 um2 (77,685 cells)
macro area                     3,932.5 um2
utilization at floorplan       56.0%
utilization after placement    55.8%, taps and repair included
=============================  =====================================

The core height is 65 steps of 2.16 um (eight rows each) and the width 3,418
sites of 0.054 um. The utilization figures come from the floorplan check
(``make check-floorplan``) on the placed database of the run that fixed the
outline.

Floorplan
---------

The die is a rectangle about 1.3:1 wide, sized for 56% utilization, the
standard-cell area plus 3,930 um2 of macros over the core area. The banks
sit flush with the north edge in two facing pairs (``MY`` beside ``R0``),
each pair's pins facing a shared channel of at least 12 um where the bank
registers and the first filter stages are placed. The line buffers sit east
of the banks as two facing pairs stacked north to south around one shared
channel, with the FIFO pointers and the matte DMA at its south end. The
north-east corner holds the AXI master and the fill FIFO. No macro is
turned by 90 degrees, because their pins lie on one vertical M4 edge.

.. code-block:: text

                           north: m_axi_* pins
  +--------------------------------------------------------------+
  | B0 > chan < B1   B2 > chan < B3   L0 > chan < L1   AXI master |
  |                                   L2 > chan < L3   fill FIFO  |
  |      gather fill and filter          matte DMA and blend      |
  | parser   key class scorers       warp            composite    |
  +--------------------------------------------------------------+
    west: vin_*       south: clocks, resets, scan       east: vout_*

The 250 AXI pins spread along the north edge, grouped by channel above the
logic that uses them. The key scorers take the west half next to the video
input, and the composite stage and output registers sit at the east edge.

Power grid and clocks
---------------------

The grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh whose
M9 straps are the block's supply pins. Because M6 and M8 both run east to
west, sparse M7 straps (about 8% of the M7 tracks) join them. Signals stay
on M2 to M7, so the M8 and M9 straps are as dense as their spacing allows
(1.6 um wide, a pair every 5.4 um). Each macro draws 4 to 6 mW through its
M4 pins, so the grid adds M5 straps every 1.08 um over the macros. The
static drop limit is 3% per rail, judged with feed points on M9 at a stated
pitch.

The processor feeds the block from a bump array. Each rail has a 16 um bump
every 50 um in both directions, and the other rail's bumps sit in the
middle of its squares. Until the processor places its array, the array is
centered on the die with each rail a quarter pitch off the center, which
gives 12 bumps per rail. A bump feeds every M9 strap of its net that it
covers, at one point every 4 um along the strap, 144 points per rail in all.
The sign-off drop check reads these points from a file that is generated
from the floorplan (``make power-sources``).

The clock trees are built with LVT buffers and the clock wire is estimated
on M5. The macros' clock pins join the register tree. Both trees are
balanced through the clock gates.

Each tree must keep its skew (the spread of register clock latencies) within
60 ps and its mean insertion delay within 400 ps at both corners. A skew of
60 ps is twice the core clock's setup uncertainty and about what the hold
margin of the scan paths can absorb without a buffer on every link. The
insertion bound keeps the port budgets, which follow the tree, close to the
ones that integration plans with. The clock gates are the kit's ``ICGx1``
cell, which exists in RVT only.

Scan
----

Every flop is a scan flop. There are eight chains, 0 to 5 on ``clk_core``
and 6 and 7 on ``clk_fabric``, stitched by placement after global
placement, balanced within each domain, and never ending on a
synchronizer's first stage. The clock gates' test enable is ``scan_en``.

``scan_en`` reaches about 10,200 scan enable pins of flops and clock gates
through a tree of its own, built before the clock tree and kept by every
later repair. Each domain has its own tree of three levels below a root
buffer at the middle of its loads.

=======  ========  ==========================================  =================
level    buffer    loads                                       region
=======  ========  ==========================================  =================
leaf     BUFx4     at most 24 scan enable pins of one domain    15 um square
mid      BUFx8     at most 12 leaf buffers                      45 um square
branch   BUFx12    at most 8 mid buffers                        90 um square
root     BUFx12    the domain's branch buffers                  whole block
=======  ========  ==========================================  =================

Each buffer sits at the middle of its loads, so its wire stays within about
the half perimeter of its square. In the shift mode ``scan_en`` is held at 1
and in the functional mode at 0, so the tree is judged for slew,
capacitance and fan-out only.

Internal structure
------------------

Modules
~~~~~~~

=========================  ===============================================================
module                     contents
=========================  ===============================================================
``dinuba_vie``             top level, port registers and skid buffers, reset synchronizers
``vie_parser``             input skid buffer, beat split, position counters, frame swap
``vie_config``             shadow and active registers, clock-gated
``vie_warp``               numerator stepping, reciprocal, quotient
``vie_gather_tags``        footprint, tags, miss detection, fill requests and fill writes
``vie_gather_filter``      bank read data, lane select, two lerp stages
``vie_key``                ``K`` class scorers, minimum search, alpha
``vie_smooth``             along-line recursion
``vie_blend``              history lane select and temporal blend, matte packing
``vie_composite``          color conversion and mix
``vie_outbuf``             output buffer with credits, output skid buffer
``vie_axi_master``         AR arbitration, R demultiplexing by ID, AW, W and B
``vie_fill_fabric``        fabric side of fills
``vie_hist_reader``        history reads into the incoming line FIFO
``vie_hist_writer``        history write-back from the outgoing line FIFO
``vie_line_fifo_in``       incoming line FIFO, both sides, with its two macros
``vie_line_fifo_out``      outgoing line FIFO, both sides, with its two macros
``vie_async_fifo``         flop-based Gray-pointer FIFO for fill requests and fill data
``vie_sync``               two-flop synchronizer wrapper
``vie_reset_sync``         reset synchronizer wrapper
``vie_clock_gate``         integrated clock gate wrapper
``vie_bank_ram``           wrapper of one ``fakeram_256x64``
``vie_line_ram``           wrapper of one ``fakeregfile_128x64``
=========================  ===============================================================

The macro instances are named ``u_bank0`` to ``u_bank3`` (bank index equals
texel parity) inside ``vie_gather_filter``, which sits in ``vie_gather`` as
``u_filter``, ``u_lbuf_in0``, ``u_lbuf_in1``
inside ``vie_line_fifo_in`` and ``u_lbuf_out0``, ``u_lbuf_out1`` inside
``vie_line_fifo_out``. The flow finds them by master and by these names.

Stages
~~~~~~

The front stages advance together when the registered hold is low. The
back stages advance every cycle.

=======  ===================================================================
stage    work
=======  ===================================================================
F0       input register: pixel, position, flags, in-frame bit
F1-F11   warp in parallel with key scoring and the video delay
F12      footprint, tile coordinates, sets, new smoothing sample term
F13      tag check. Hit or miss registered, bank addresses in flops. A
         missing pixel waits here. Smoothing recursion
B1       bank read and history read (macro outputs valid)
B2       bank lane select, footprint order, outside and transparent
         masking, and history read data, registered next to the macros
B3       horizontal lerp differences and products, history lane
B4       horizontal lerp sums and vertical difference, temporal blend
B5       vertical lerp, registered texel, matte to the packer,
         visibility
B6       conversion products, opacity product
B7       conversion sums, remaining video weight
B8       graphic clamp, video products
B9       graphic products
B10      mix sum, rounding and clamp, registered
B11      output buffer write
=======  ===================================================================

The smoothing recursion sits in the front after the key, so that it only
updates when a pixel moves. The history blend sits in the back, which never
holds for memory, and the front checks at F13 that the line's history is
present.

The warp and the key have the same number of stages, so that alpha and the
texture coordinate reach F11 together. Every product is formed as slices in
one stage and summed in the next, which keeps each stage to about one short
adder tree:

=======  ======================================  ======================================
stage    warp                                    key
=======  ======================================  ======================================
F1       step Nu, Nv and Dn                      channel distances
F2       leading one of Dn                       rounded squares
F3       normalize, seed lookup, numerator fit   weight products, in two halves
F4       m r0, one slice per seed nibble         two partial sums of the score
F5       Newton error                            score, sorted by the class flag
F6       r0 err, one slice per error nibble      lowest score of each pair
F7       correction, in two halves               lowest score of each group of four
F8       refined reciprocal r1                   lowest scores overall
F9       quotients, one slice per nibble of r1   difference, saturated
F10      quotients, in two byte halves of r1     gain products, in two halves
F11      rounding, range check, u and v          rounding, offset, clamp, alpha
=======  ======================================  ======================================

Both units keep their own copies of the per-frame registers on their long
paths (the homography, the class weights, bias, flag and enable, the gain
and the offset). A copy loads at every advancing edge, one edge behind the
active register. The first pixel of a frame enters F0 at an advancing edge
after the swap and uses a copy one edge later at the earliest, so it always
sees the new values.
