Dinuba-VIE interface
====================

This is what the block shows at its ports and registers, for integration
and verification. Formats and arithmetic are defined in the specification.

Ports
-----

Every port is registered in a flop near its pin. The two stream handshakes
use skid buffers, so ``vin_tready`` leaves a flop and ``vout_tready`` enters
one.

Clocks, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ==========================================================
port               dir    width   description
=================  =====  ======  ==========================================================
``clk_core``       in     1       core clock, 1.0 GHz
``clk_fabric``     in     1       fabric clock, 800 MHz, asynchronous to ``clk_core``
``rst_core_n``     in     1       core reset, active low, asynchronous
``rst_fabric_n``   in     1       fabric reset, active low, asynchronous
``scan_en``        in     1       scan shift enable, 0 in functional mode
``scan_in``        in     8       scan chain inputs, chains 0 to 5 on ``clk_core``, 6 and 7
                                  on ``clk_fabric``
``scan_out``       out    8       scan chain outputs, tied low in the RTL and connected by the
                                  flow
=================  =====  ======  ==========================================================

Video in, AXI4-Stream slave (west edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ==========================================================
port               dir    width   description
=================  =====  ======  ==========================================================
``vin_tdata``      in     30      pixel (Cr 29:20, Cb 19:10, Y 9:0), or a configuration beat
                                  (index 29:24, value 23:0)
``vin_tuser``      in     2       bit 0 start of frame (pixel beats), bit 1 configuration beat
                                  (a beat with both bits set is a configuration beat)
``vin_tlast``      in     1       end of line, or end of configuration packet
``vin_tvalid``     in     1       beat valid
``vin_tready``     out    1       beat accepted when high with ``vin_tvalid``
=================  =====  ======  ==========================================================

Video out, AXI4-Stream master (east edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ==========================================================
port               dir    width   description
=================  =====  ======  ==========================================================
``vout_tdata``     out    30      pixel, as ``vin_tdata``
``vout_tuser``     out    1       start of frame
``vout_tlast``     out    1       end of line
``vout_tvalid``    out    1       beat valid
``vout_tready``    in     1       beat taken when high with ``vout_tvalid``
=================  =====  ======  ==========================================================

From release 1.1, each component of ``vout_tdata`` (Y in bits 9:0, Cb in
19:10, Cr in 29:20) lies in 4 to 1019 on every beat, because SDI reserves
the codes 0 to 3 and 1020 to 1023 for its timing reference signals. A value
below 4 leaves as 4 and one above 1019 as 1019, in frame or out of frame,
mixed or passed through. The flags, the latency and the rate are those of
release 1.0, which passes reserved input codes through and can emit them.
The specification's section Output codes gives the rule in full.

Memory, AXI4 master (north edge, ``clk_fabric``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

64-bit data, 32-bit address, 2-bit ID. Only the signals below exist. The
block issues INCR bursts of 8-byte beats (``arsize`` and ``awsize`` 3,
``arburst`` and ``awburst`` 1) and writes whole beats (``wstrb`` all ones).

===================  =====  ======  ========================================================
port                 dir    width   description
===================  =====  ======  ========================================================
``m_axi_arid``       out    2       0 for texture fills, 1 for history reads
``m_axi_araddr``     out    32      byte address
``m_axi_arlen``      out    8       beats minus one (31 for a fill, ``L - 1`` for history)
``m_axi_arsize``     out    3       3
``m_axi_arburst``    out    2       1 (INCR)
``m_axi_arvalid``    out    1
``m_axi_arready``    in     1
``m_axi_rid``        in     2
``m_axi_rdata``      in     64
``m_axi_rresp``      in     2       0 OKAY, any other value is an error
``m_axi_rlast``      in     1
``m_axi_rvalid``     in     1
``m_axi_rready``     out    1
``m_axi_awid``       out    2       0
``m_axi_awaddr``     out    32
``m_axi_awlen``      out    8       ``L - 1``
``m_axi_awsize``     out    3       3
``m_axi_awburst``    out    2       1 (INCR)
``m_axi_awvalid``    out    1
``m_axi_awready``    in     1
``m_axi_wdata``      out    64
``m_axi_wstrb``      out    8       all ones
``m_axi_wlast``      out    1
``m_axi_wvalid``     out    1
``m_axi_wready``     in     1
``m_axi_bid``        in     2
``m_axi_bresp``      in     2       0 OKAY, any other value is an error
``m_axi_bvalid``     in     1
``m_axi_bready``     out    1
===================  =====  ======  ========================================================

The master keeps at most four fill bursts (ID 0) and at most four history
read bursts (ID 1) outstanding, and returns data of each ID in order. The
interconnect may interleave read data of the two IDs beat by beat. The
master asserts ``m_axi_wvalid`` for a burst only after that burst's address
handshake, and keeps at most four write bursts waiting for their response.
``m_axi_rready`` and ``m_axi_bready`` may be low for long periods when the
core side is busy. A transfer is never withdrawn once its valid is high.

Timing budgets
~~~~~~~~~~~~~~

============================  ============  ===============================================
interface                     budget        note
============================  ============  ===============================================
video in                      400 ps        in ``func``, each direction
video out                     450 ps        in ``func``, each direction
AXI4 master                   600 ps        in ``func``, each direction
clocks, resets and scan       500 ps        scan ports in ``func``
every port                    4.0 ns        in ``shift``
============================  ============  ===============================================

Minimum delays are 0. Every port is driven by ``BUFx2_ASAP7_75t_L`` and
every output drives 10 fF.

Registers
---------

A configuration beat writes one 24-bit value to the shadow register of its
index. Every active register loads from its shadow at the frame swap. All
registers reset to zero. Writes to indices with no register (55 to 63, and
the class words of classes ``k >= K``) are ignored. No register can be read
back.

=======  ================  ============  ======================================================
index    name              bits          meaning
=======  ================  ============  ======================================================
0        ``H_A``           23:0          ``A``, signed
1        ``H_B``           23:0          ``B``, signed
2        ``H_C_LO``        23:0          ``C[23:0]``
3        ``H_C_HI``        15:0          ``C[39:24]``
4        ``H_D``           23:0          ``D``, signed
5        ``H_E``           23:0          ``E``, signed
6        ``H_F_LO``        23:0          ``F[23:0]``
7        ``H_F_HI``        15:0          ``F[39:24]``
8        ``H_G``           23:0          ``G``, signed
9        ``H_H``           23:0          ``H``, signed
10       ``H_I_LO``        23:0          ``I[23:0]``
11       ``H_I_HI``        15:0          ``I[39:24]``
12       ``TEX_BASE``      23:0          texture base address, bits 31:8
13       ``TEX_SIZE``      4:0           ``TEX_WT - 1`` (texture width in tiles, minus one)
\                          9:5           ``TEX_HT - 1``
14       ``MATTE``         21:0          ``MATTE_BASE``, history base address bits 31:10
\                          23            ``HIST_VALID``
15       ``FRAME``         9:0           ``FRAME_WIDTH``, 0 to 768 (larger values act as 768)
\                          21:10         ``FRAME_HEIGHT``, 0 to 2048 (larger values act as
                                         2048)
16       ``FILTER``        3:0           ``SMOOTH``, smoothing coefficient ``c``
\                          7:4           ``BLEND``, temporal blend coefficient ``t``
17       ``KEY``           9:0           ``KEY_GAIN``, unsigned
\                          20:10         ``KEY_OFFSET``, signed
18       ``KEY_ENABLE``    11:0          bit ``k`` enables class ``k``
19+3k    ``CLASS_k_W0``    9:0           Y mean
\                          19:10         Cb mean
20+3k    ``CLASS_k_W1``    9:0           Cr mean
\                          22:10         bias, signed
\                          23            foreground flag
21+3k    ``CLASS_k_W2``    7:0           Y weight
\                          15:8          Cb weight
\                          23:16         Cr weight
=======  ================  ============  ======================================================

Bits not listed are ignored. With ``K`` = 12 the class words end at
index 54.

Latency
-------

On hits, with ``vout_tready`` high, a pixel accepted on the input port in
cycle ``n`` is valid on the output port in cycle ``n + LATENCY``. The
exceptions are a start of frame and the beats that the input buffer takes
behind it while it waits for the swap. They leave later by that wait. The value
of ``LATENCY`` is given in the section Measured figures. A miss adds the
fill's round trip. With a memory that answers after 64 fabric cycles, the
extra delay of one miss is at most 300 core cycles.

Requests that meet
------------------

====================================================  =============================================
requests                                              outcome
====================================================  =============================================
fill write and pipeline read of the same bank         The read wins. The fill word waits for a free
                                                      cycle of that bank.
fill write to a set and a pixel that hit its old      Cannot meet. A set is invalid while it is
tile                                                  filled, and a fill write waits while a pixel
                                                      that hit the old tile is between its tag
                                                      check and its bank read.
two misses on one set                                 The second waits until the first fill
                                                      completes, then misses again and is fetched.
history read of line ``y`` and the previous frame's   The read waits for the write's ``B``
write-back of line ``y``                              response.
history read and write of other lines                 Order free.
configuration beat and a waiting start of frame       Cannot meet on the port, which is ordered.
                                                      Beats accepted before the start of frame are
                                                      in the shadow registers at its swap.
configuration beat while a frame is in progress       Written to the shadow register, used from
                                                      the next swap.
AXI read data of IDs 0 and 1                          Either order, interleaved by beat. Each ID
                                                      returns in order.
fill request and history read request in one cycle    Order free. The master alternates between
                                                      them when both wait.
``rst_fabric_n`` with transactions outstanding        The interconnect port is reset with the
                                                      fabric domain and cancels them.
``rst_core_n`` with transactions outstanding          The fabric side completes them and discards
                                                      their data.
====================================================  =============================================

Measured figures
----------------

==================  =========  ==============================================================
figure              value      source
==================  =========  ==============================================================
``LATENCY``         28 cycles  the RTL's stage count (input register, four-entry input
                               buffer, F0 to F13, B1 to B11, output buffer, skid and port
                               registers), and the testbench's shortest input-to-output
                               delay
==================  =========  ==============================================================

After a core reset ends, ``vin_tready`` rises two cycles after the
synchronized reset. Pixels that arrive before the first start of frame
after a reset are out of frame and pass unchanged, apart from the output
code clip of release 1.1.
