Closure of the first clean build
================================

The first clean build (flow at 336471a) failed two sign-off checks and the
targets check: hold at FF by 0.3 ps on ``m_axi_rdata[2]``, 18 scan enable
pins over the 0.32 ns slew limit, and eight macros left ``PLACED`` by the
ECO. Its drop of 2.80% left little of the 3% budget to the processor. This
record gives each class's cause and fix, and the clean build that
followed. ``make signoff RECORD=1`` ran in an empty clone of b574147 with an
empty HOME. Its sign-off failed on the supply pins of the new scan enable
tree (below), so the ECO got a fix in d1f720b, and ``make signoff RECORD=1``
ran again in the same clone at d1f720b. The stages up to the final report
were up to date by the hash of their inputs, which d1f720b does not change,
so only the ECO and what follows ran again. That run gave SIGNOFF PASS and
wrote ``runs/signoff.csv``.

Port hold
---------

The mode SDCs time every port against the register nearest its clock's
mean arrival (``at_mean_arrival``, which writes ``-reference_pin``). The
flow picked that register in the tree stage, with placement parasitics,
and the final SDC kept it. Sign-off picks it again on the routed block, so
the ECO repaired hold against a reference that sign-off no longer used.
Reading the constraints again inside the ECO had crashed OpenSTA, and the
ECO had kept the final SDC for that reason. The crash comes back in a
session that reads the final SDC, extracts and then sources the mode SDC:

::

  [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
  10# sta::dbNetwork::vertexId(sta::Pin const*) const
  11# sta::Graph::pinVertices(sta::Pin const*, sta::Vertex*&, sta::Vertex*&) const
  12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The input delays that the new ones replace still carry their reference
pins when arrivals are seeded again, so we take it that the replaced
delays are still visited. The same sourcing without the final SDC reads
cleanly. The ECO therefore runs in two sessions now: the first moves the
far leaf clock buffers and legalizes them, and the second reads that
database with the mode SDC alone, after extraction, so that the reference
registers are picked on the routed tree. It writes every input port's
hold slack at FF before the repair and after the second route
(``7_eco_port_hold.rpt``).

The ECO's report of the clean build (``7_eco_port_hold.rpt``), worst input
of each group at FF, before the repair and after the second route:

==================  ======  ==========================  ==========================
inputs              ports   before (ps)                 after (ps)
==================  ======  ==========================  ==========================
``m_axi_rdata``     64      +3.9 (``m_axi_rdata[3]``)   +6.5 (``m_axi_rdata[0]``)
``m_axi_r*`` other  6       +17.5 (``m_axi_rlast``)     +17.5 (``m_axi_rlast``)
``m_axi_b*``        3       +7.7 (``m_axi_bresp[1]``)   +12.7 (``m_axi_bvalid``)
other AXI inputs    3       +3.8 (``m_axi_awready``)    +11.3 (``m_axi_arready``)
``vin_*``           34      +10.6 (``vin_tvalid``)      +9.9 (``vin_tvalid``)
``vout_tready``     1       +6.0                        +43.6
``scan_in``         8       +4.1 (``scan_in[7]``)       +11.4 (``scan_in[6]``)
==================  ======  ==========================  ==========================

Sign-off then read +7.0 ps at ``m_axi_rdata[0]`` as the worst port path at
FF, and +6.0 ps as the worst hold of the block, on a scan link into a
configuration register (``u_front.video_q[0][100]`` to
``u_config.g_reg[19].u_shadow.q[16]`` through SI). In the first build the
same port missed by 0.3 ps.

Scan enable slew
----------------

Timing repair had buffered ``scan_en`` with 303 buffers of its choosing.
Extracted, 12 SE pins at SS and 18 at FF reached up to 0.336 ns in the
shift mode. A script now replaces that buffering after placement with a
tree of its own per clock domain (specification, section Scan): leaf
BUFx4 for at most 24 pins in a 15 um square, BUFx8 for 12 leaves in 45 um,
BUFx12 for 8 mids in 90 um, and a root per domain. Its buffers and nets are
``dont_touch``, so the tree stage, global routing and the ECO keep it. The
core domain got 410 leaf, 43 mid and 9 branch buffers for 8,807 pins, the
fabric domain 83, 12 and 3 for 1,391. With ideal clocks its paths failed
setup at 1 GHz by up to 160 ps in a trial placement, so the placement
repair now drops ``scan_en`` as the tree stage already did.

The ECO found 8 slew violations on the routed database of the clean build,
where the first build had 24, repaired them with a 20% margin, and found
none after its second route. Sign-off found no pin over the slew limit in
either mode at any corner, the worst being 0.299 ns at SS on a port's input
buffer (``input345/A``).

The tree's 562 buffers are ``dont_touch``, and ``global_connect`` skips
such cells. The first sign-off run of the clean build therefore failed the
grid check (1,124 supply pins on no net) and could not count the drop
(``ir`` error). The ECO now connects their supply pins with the mark
lifted and stops if any supply pin is left on no net. After the release
the tree script and the placement repair connect them as well, and the
floorplan check fails on a supply pin on no net, but the full flow has not
been run again from that change (open item ``supply_at_placement``).

Parasitics in the flow and at sign-off
--------------------------------------

On one database, the flow's extraction and sign-off's are the same:
OpenRCX with the platform's rules, and the cut resistances that sign-off
sets are already in the technology that the database holds (17.2 ohm on
V1 to V3 down to 6.3 ohm on V8). ``extract_parasitics`` on the first
build's final database wrote a SPEF that ``cmp`` found equal to sign-off's
``SS.spef`` up to the date line. The differences came from what each
judged. The ECO repaired on the wires before its second route and sign-off
read the wires after it, and the tree stage repaired on placement
estimates. The table compares the ECO's extraction of the routed database
before the ECO with sign-off's of the final database, at the slow corner
for R and C and at both corners for the worst load slew
(``scripts/parasitics_compare.tcl`` and ``scripts/spef_resistance.py``,
functional mode).

=============================================  ============  =============  =============  ===============  ===============
net                                            kind          R (ohm)        C (fF)         slew SS (ps)     slew FF (ps)
                                                             ECO / final    ECO / final    ECO / final      ECO / final
=============================================  ============  =============  =============  ===============  ===============
``clknet_4_4_0_clk_fabric``                    clock         1959 / 1959    19.6 / 19.6    65.4 / 65.4      55.4 / 55.4
``clknet_4_0_0_clk_fabric``                    clock         2432 / 2668    15.4 / 17.5    65.6 / 70.4      58.6 / 62.7
``delaynet_5_clk_core``                        clock         2759 / 2628    17.3 / 16.1    41.0 / 50.9      28.5 / 42.0
``clknet_leaf_5_clk_core``                     clock         2000 / 2000    14.7 / 14.5    44.6 / 44.2      31.1 / 30.9
``clknet_7_63__leaf_clk_core_regs``            clock         2194 / 2194    13.9 / 13.8    62.9 / 62.8      54.8 / 54.8
``net10798``                                   scan enable   10789 / 10745  48.2 / 48.6    186.1 / 199.3    168.3 / 182.7
``net406``                                     scan enable   4615 / 4545    19.6 / 20.0    136.7 / 139.5    129.2 / 132.4
``net10655``                                   scan enable   5647 / 5872    17.2 / 17.9    154.2 / 153.2    125.9 / 123.9
``net15034``                                   scan enable   6216 / 6240    17.1 / 17.5    175.1 / 177.0    178.5 / 180.7
``net10856``                                   scan enable   4339 / 4280    15.9 / 16.2    86.1 / 86.9      55.0 / 55.6
``net8566``                                    data          6099 / 6145    30.8 / 32.2    150.0 / 161.8    118.3 / 130.1
``u_config.g_reg[0].u_active.u_gate.enable``   data          4816 / 4672    30.1 / 30.8    182.0 / 180.4    118.8 / 113.8
``net8512``                                    data          5280 / 5401    28.5 / 28.7    159.8 / 161.0    97.6 / 98.8
``net8401``                                    data          5053 / 5031    24.7 / 24.8    113.3 / 117.4    91.9 / 96.6
``net8553``                                    data          5316 / 4815    24.5 / 23.6    158.0 / 146.8    136.7 / 125.1
``m_axi_rdata[2]``                             AXI input     1118 / 1118    17.2 / 10.0    122.1 / 72.8     64.8 / 38.2
``m_axi_rvalid``                               AXI input     892 / 892      9.6 / 9.3      69.6 / 67.9      36.3 / 35.5
``m_axi_arready``                              AXI input     124 / 124      0.2 / 0.2      9.6 / 9.6        5.0 / 5.0
=============================================  ============  =============  =============  ===============  ===============

The sample is the five clock nets, scan enable nets and data nets of the
final database with the largest wire capacitance (data nets among the 20
of the widest pin span), and three AXI inputs. R is the sum of the SPEF's
resistors, C the wire capacitance. ``m_axi_rdata[2]`` gained a hold buffer
in the ECO, which shortened its wire. Elsewhere the second route moved wire
capacitance by up to 14% (``clknet_4_0_0_clk_fabric``) and the load slews
of the long nets by up to 10%, both ways, and a short clock net further
(``delaynet_5_clk_core``, 41 to 51 ps at SS). That is the remaining error of
a repair made before the second route. The ECO's slew margin is raised from
10% to 20% for it, and the ECO extracts its routed result again and
reports it. The first build also noted a clock leaf at 16 ps in the flow
against 81 ps at sign-off. On one database the two extractions agree, so
that figure came from another stage's parasitics, which we did not trace
further. The leaf buffer concerned sat 36 um from its registers, and the
ECO has moved such buffers since the first build.

Static drop
-----------

Sign-off's drop map of the first build (``ir/VDD.voltage.csv``, 12 um
squares) put the worst points at the register files: 19.6 mV at
``u_lbuf_in0``, 17.3 mV at ``u_lbuf_out0``, 7 to 9 mV at the banks, and
3 to 5 mV at the standard cells. A register file draws about 6 mW (its
Liberty power and the specification's 1.0 mW) through M4 pins that only
one or two of the core grid's 0.12 um M5 straps crossed. Its pins are
8.3 um long, and the current of the whole macro went through those straps
and their M5 to M6 vias. The grid now adds M5 straps every 1.08 um over
each macro, and M8 and M9, which carry no signals, have their straps at
twice the density. The flow's drop analysis on the first build's placed
database, with sign-off's macro powers and bumps every 50 um, compared the
grids:

==========================================  =================  ===================
grid                                        worst drop (mV)    worst at a cell (mV)
==========================================  =================  ===================
first build                                 21.3               5.4
M5 straps every 1.08 um over the macros     10.8               3.6
and M8/M9 straps every 5.4 um               9.6                2.4
M5 straps every 0.54 um instead             8.4                2.4
==========================================  =================  ===================

The last row was not taken, because it would block about 40% of the M5
tracks over the macros, where only M5 to M7 are free for signals.

In the clean build, sign-off read 1.466% (10.3 mV) on VDD, at a clock
buffer beside the line buffers on the north edge, and 0.858% (6.0 mV) on
VSS, at 68.97 mW on the workload at TT. The block now takes 1.47% of the 3%
budget and leaves 1.53% to the processor (integration notes).

Result
------

Sign-off of the clean build (d1f720b), both modes at SS, TT and FF::

    PASS  grid         7 of 7 items passed, 55 s
    PASS  electrical   13 of 13 items passed, 235 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  clocks       16 of 16 items passed, 508 s
    PASS  ir           2 of 2 items passed, 780 s
    PASS  drc          3 of 3 items passed, 860 s
    SIGNOFF PASS dinuba_vie: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone without the locked
limits beside it, and passes in the working tree. The own checks on the
same database: scan shift simulation, four-state check, floorplan check and
targets check passed, and each failing copy failed as it must, except the
targets check's copy, whose script stopped on a ``dont_touch`` buffer
(ODB-0368). That script was fixed in e027db1 and its copy then failed as it
must on the same database. ``check-liberty`` failed on the output arcs, as
listed.

=============================  ====================  =====================
class                          first build           clean build
=============================  ====================  =====================
setup at SS (func)             +19.4 ps              +16.9 ps
hold at FF                     -0.3 ps, 1 endpoint   +6.0 ps
port hold at FF, worst         -0.3 ps               +7.0 ps
slew over 0.32 ns              18 pins at FF         0 (worst 0.299 ns)
clock-pin slew at TT           22.7 ps               26.5 ps
static drop, VDD / VSS         2.80% / n.a.          1.47% / 0.86%
macros ``FIXED`` or locked     0 of 8                8 of 8
supply pins on no net          0                     0 (1,124 before the ECO fix)
standard-cell area             11,155 um2            11,205 um2
power at TT, workload          69.0 mW               68.97 mW
router and judged DRC markers  0 and 0               0 and 0
=============================  ====================  =====================

Worst paths
~~~~~~~~~~~

From sign-off's reports of the clean build. Setup at SS in ``func``:

============  ========  ==========================================  ==========================================
group         slack     start                                       end
============  ========  ==========================================  ==========================================
clk_core      +16.9 ps  ``u_warp.recip_f8[13]``                     ``u_warp.quotient_slice_v_f9[3][20]``
clk_core      +17.4 ps  ``u_warp.coef_d[1]``                        ``u_warp.sum_v[29]``
clk_core      +17.9 ps  ``u_warp.sum_u[1]``                         ``u_warp.sum_u[39]``
clk_core      +18.3 ps  ``u_warp.quotient_low_u_f10[9]``            ``u_warp.outside``
clk_core      +18.7 ps  ``u_warp.quotient_slice_v_f9[0][5]``        ``u_warp.quotient_low_v_f10[32]``
clk_fabric    +60.3 ps  ``u_line_fifo_in.u_rd_ptr_sync.out[7]``     ``u_axi_master.m_axi_araddr[15]``
============  ========  ==========================================  ==========================================

All five worst ``clk_core`` paths lie in the warp, 40 to 43 cells deep,
and repair brought them to the same slack: the divider's quotient slices
(a 12-bit reciprocal times a slice of the numerator, then the carry into
the next slice), the numerator accumulators (a 40-bit add of a coefficient
step, rippling through MAJ cells), and the range test on the quotient. The
worst ``clk_fabric`` path runs from a pointer synchronizer through the
descriptor arithmetic into the read address. The along-line smoothing
recursion, which the requirements name as the likely limit of the clock,
has +112.2 ps (``u_smooth.keep[1]`` to ``u_smooth.f13_smoothed[9]``, timed
in OpenSTA with sign-off's SS parasitics and the mode SDC), so it does not
limit the clock here. For the warp we would next split the quotient slice's
product and carry over two stages, since the pipeline's latency is free to
grow by a cycle, or move the accumulators to a carry-save form.

Hold at FF, both modes alike, worst first: ``clk_core`` +6.0 ps
(``u_front.video_q[0][100]`` to ``u_config.g_reg[19].u_shadow.q[16]``
through SI), +6.1 ps and +7.0 ps on other scan links into configuration
registers. ``clk_fabric`` +7.0 ps (``m_axi_rdata[0]`` to
``u_axi_master.r_spare_q[0]``) and +9.1 ps
(``u_axi_master.m_axi_araddr[25]`` to ``m_axi_wvalid`` through SI). Scan
links between neighbouring flops and the AXI read inputs, whose
registers sit beside the pins, are the short paths that the hold repair
pads.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

The DRC deck judged 57 of the die's 285 windows in this run. Further seeds
are in the release record. The drop near the macros rests on the SRAMs'
estimated power. Detailed routing was not repeated at another thread
count.
