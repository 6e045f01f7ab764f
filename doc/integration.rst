Dinuba-VIE integration notes
============================

The processor places four copies of ``dinuba_vie``, one for each camera
feed. Each copy is a flat ASAP7 hard macro with eight SRAM macros inside.
This note gives what the level above needs to place, feed, clock and test
it. The ports, registers and ordering rules are in the interface
specification. Figures come from the clean build of d1f720b
(runs, Closure of the first clean build) unless a line says otherwise.

Outline and pins
----------------

The die is 188.892 x 144.720 um (27,336.5 um2), with the core 2.16 um
inside each edge. Signals use M2 to M7 inside the block, and the supply
mesh fills M8 and M9 over all of it, so nothing of the processor may route
over the block below M9. Every signal pin sits on the die edge.

======  =====  ======  ===========================================================
edge    layer  pins    order, as a share of the core edge
======  =====  ======  ===========================================================
west    M4     35      ``vin_*`` from 8% to 58% of the height, sorted by name
east    M4     34      ``vout_*`` from 8% to 58% of the height, sorted by name
north   M5     250     ``m_axi_r*`` 3% to 50%, ``m_axi_w*`` 54% to 74%,
                       ``m_axi_ar*`` 76% to 86%, ``m_axi_aw*`` 86% to 96%,
                       ``m_axi_b*`` 96% to 99%, each group sorted by name
south   M5     21      from 5% to 95%: chains 0 to 2 (``scan_in``, ``scan_out``
                       side by side), ``clk_core``, ``rst_core_n``, ``scan_en``,
                       chains 3 to 5, ``clk_fabric``, ``rst_fabric_n``, chains 6
                       and 7
======  =====  ======  ===========================================================

Within a group the pins are spread evenly on the layer's tracks, about
2.0 um apart on the west edge, 2.1 um on the east, 1.2 um for
``m_axi_r*``, 0.5 um for ``m_axi_w*``, 0.36 um for ``m_axi_ar*`` and
``m_axi_aw*``, 0.94 um for ``m_axi_b*`` and 7.9 um on the south edge. Each
pin is 0.192 um deep. The abstract LEF (below) gives every pin's shape.

M4 runs east to west and M5 north to south, so each pin leaves the block
on its preferred direction. The orientations ``R0`` and ``MY`` keep that
true and keep the AXI4 edge to the north, which the interconnect reaches;
``MY`` swaps the video edges, so two copies can face each other across
one channel. ``MX`` and ``R180`` put the AXI4 edge to the south and are
usable where the interconnect runs there. A rotation by 90 degrees turns
every pin across its layer's direction and must not be used.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide,
a pair every 5.4 um, running north to south over the whole die. The level
above connects to them from its own bumps or top metal. The static drop is
judged with feed points on those straps as the processor's bump array gives
them: a 16 um bump every 50 um in both directions for each rail, the other
rail's bumps in the middle of its squares, the array centred on the die
(specification, section Power grid and clocks). With those points the
sign-off drop check gave 1.47% (10.3 mV) on VDD and 0.86% (6.0 mV) on VSS
at 68.97 mW on the workload at TT. The
drop adds across levels, so the block takes 1.47% of the 3% budget
and leaves 1.53% to the processor's grid and bumps.

The macros carry no power in their Liberty at the rate they run, so the
power figure counts for each macro its Liberty power (about 31 mW for the
eight) plus the specification's 1.5 mW for a bank and 1.0 mW for a line
buffer. The SRAM share of the figure is therefore pessimistic, and so is
the drop near the macros, where it is largest.

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_fabric`` at 800 MHz, with no phase
relation between them. Both enter on the south edge. The block's own
crossings are closed inside it, so the level above needs no exception
between the two clocks at the block's pins. The processor's tree should
reach each clock pin early by the block's insertion delay:

==============  ======  ===================  ===========
clock           corner  mean insertion (ps)  skew (ps)
==============  ======  ===================  ===========
``clk_core``    SS      287.4                35.9
``clk_core``    FF      167.5                29.6
``clk_fabric``  SS      205.1                25.3
``clk_fabric``  FF      121.7                20.6
==============  ======  ===================  ===========

The insertion is the mean of the registers' clock arrivals from the pin,
and the skew their spread, from the targets check on release 1.3's final
database (the first run of its flow, flow inputs of 07eade8) with
sign-off's parasitics. The Liberty views give the range of arrivals at
each corner as clock tree arcs.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous, active low, and may be
asserted independently, each domain alone. Hold each low for at least the
minimum pulse given in the specification, section Clocks, resets and modes.
The fabric reset must also reset the interconnect port
that the block's AXI4 master connects to, so that every transaction
outstanding on that port is cancelled. The block keeps no record of such
transactions across the reset, and read data of a cancelled burst would
otherwise be taken as the data of a new request. Hold the port in reset
from the fall of ``rst_fabric_n`` until four ``clk_fabric`` edges after it
rises. The block's own reset takes effect up to three edges after the fall
and ends up to four edges after the rise, and until it takes effect the
master can still drive a valid. The pins are bounded to
1.0 ns from the pin to each synchronizer's first stage.

Port budgets
------------

Each port's budget is counted from the mean clock arrival at the block's
registers (interface specification, section Timing budgets):

============================  ============  ==================
interface                     budget        mode
============================  ============  ==================
video in (``vin_*``)          400 ps        ``func``
video out (``vout_*``)        450 ps        ``func``
AXI4 master (``m_axi_*``)     600 ps        ``func``
scan ports                    500 ps        ``func``
every port                    4.0 ns        ``shift``
============================  ============  ==================

Every port is registered in a flop near its pin, so the level above has the
rest of each cycle for its wires and logic. Inputs are timed with a
``BUFx2_ASAP7_75t_L`` driver and outputs with a 10 fF load.

Memory
------

The block reads texture tiles and its matte history and writes the matte
history over one 64-bit AXI4 port with 2-bit IDs. The texture needs up to
256 KB with an 8 KB row stride, and the matte history needs 1 KB per line,
2 MB at the largest frame. The two regions must not overlap. With 80 ns of
read and write latency the sustained workload keeps its rate.

The SRAM views exist at the typical corner only. Sign-off times them with a
derate of 10% either way, twice the cells' 5%, and every figure that rests
on them is an estimate.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` high, in the ``shift`` mode.
Every flop is a scan flop, and ``scan_en`` also opens the clock gates.

=======  ==============  ======  ==========
chain    clock           flops   inverting
=======  ==============  ======  ==========
0        ``clk_core``    1,457   yes
1        ``clk_core``    1,458   no
2        ``clk_core``    1,458   no
3        ``clk_core``    1,457   yes
4        ``clk_core``    1,458   no
5        ``clk_core``    1,458   no
6        ``clk_fabric``  695     yes
7        ``clk_fabric``  696     no
=======  ==============  ======  ==========

ASAP7's scan flops have only an inverted output, so a chain inverts the data
at each flop, and the pattern tool must know each chain's parity, as the
table gives it. The lengths and parities come from the final database
(``make scan-sim``), which shifts a pattern through every chain.

Hand-off views
--------------

Integration receives the block as the views below. ``make handoff`` builds
the views of both releases. Release 1.0's come from its final database
(``eco/6_final.odb`` and its GDS) into ``build/flow/handoff``, and are kept
in ``views/``. Release 1.1's come from the final database of the ECO
``clip`` into ``build/clip/handoff``, and are kept in
``views/release_1.1/``. The two releases have the same pins, outline, clock
tree and placement, so a level above that moves to release 1.1 swaps only
the views. ``make handoff-release`` with ``HANDOFF_ODB``, ``HANDOFF_GDS``
and ``HANDOFF_OUT`` builds the views of any other database, and
``make handoff-views`` (``make clip-handoff-views`` for release 1.1) copies
the LEF, Liberty and SDC views into the repository. The GDS, the netlists
and the SPEF are built and never kept.

Releases 1.2 and 1.3 are new runs of the flow on the patched RTL, and ``make
fix-handoff`` builds their views from the copy's final database into
``build/fix/handoff``. ``make fix-handoff-views`` keeps them, release 1.2's
in ``views/release_1.2/`` and release 1.3's in ``views/release_1.3/``. Both
have release 1.0's pins and outline, and release 1.3's LEF and SDCs equal
release 1.2's byte for byte, so a level above that moves from release 1.2
to 1.3 swaps the Liberty views and the GDS. Their clock trees and placement
are their own, so the clock figures above are release 1.3's.

===========================  =================================================================
file                         contents
===========================  =================================================================
``dinuba_vie.gds``           the final layout, a copy of the GDS that sign-off judged
``dinuba_vie.lef``           abstract: the die, every pin with its layer and shape, the M9
                             straps as ``VDD`` and ``VSS``, and the whole block obstructed on
                             M1 to M8
``dinuba_vie.v``             netlist written from the final database
``dinuba_vie.pg.v``          the same with supply pins, for LVS at the level above
``dinuba_vie_rcx_*.spef``    parasitics for SS, TT and FF
``dinuba_vie_*.lib``         timing model at SS, TT and FF, with area and leakage
``dinuba_vie_func.sdc``      constraints of the functional mode
``dinuba_vie_shift.sdc``     constraints of scan shift
===========================  =================================================================

The signals use M2 to M7, and the supply mesh fills M8, so the level above
must not route over the block below M9. The pins sit on the edges named in
the interface specification, on M4 (west and east) and M5 (north and south).

The SPEF is extracted in the build with OpenRCX, the platform's
``rcx_patterns.rules`` and the cut resistances of its ``setRC.tcl``, exactly
as sign-off extracts it. The rules hold one process corner, so the three
files are one extraction under three names.

Each Liberty view is written by ``write_timing_model`` in a session that has
only that corner's libraries loaded, with the routed database and its SPEF.
A session with several corners would give every view the slow corner's
clock-to-output delays. The session reads the functional SDC as sign-off
does, but without ``set_driving_cell``, because the writer would add the
clock port's driver (about 25 ps) to every arc, and without ``set_load``,
because an output timed once with its load keeps it in the writer's table
(checks below). So the views model the
functional mode with ``scan_en`` at 0. Each input has a setup and a hold arc
to its clock, each output a clock-to-output table over its load, and each
clock pin its insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. The area is the die's, 27,336 um2. The
leakage is the sum over the cells at that corner, and the SRAMs' share of it
rests on their typical-only view, so it is an estimate.

The insertion delays (rise, from the clock pin to the registers) and the
leakage of release 1.3's views (``views/release_1.3``) are:

======  ====================  ======================  ============
corner  ``clk_core`` (ps)     ``clk_fabric`` (ps)     leakage (mW)
======  ====================  ======================  ============
SS      224 to 280            156 to 188              1.97
TT      169 to 215            121 to 148              1.13
FF      135 to 177            100 to 124              1.09
======  ====================  ======================  ============

Note that a model carries one clock-to-output delay, the latest, for setup
and for hold. A hold check at the level above against one of the block's
outputs is therefore optimistic by the spread between its earliest and
latest clock-to-output delay. Every output leaves a flop near its pin, so
that spread is small, but it is not in the model.

The integration SDCs are written by ``scripts/handoff/sdc.tcl`` from the
mode SDCs. They hold the clocks, their uncertainties, the mode's
``scan_en`` constant, the 10 fF output loads, the port budgets of the
interface specification and the bound on the reset pins. The derates, the
input drivers and the block's internal crossings and Gray bounds are left
out. Sign-off counts each budget from the mean clock arrival at the block's
registers, while these files count it from the clock edge at the block's
clock pin. Under them alone the inputs show hold slacks of about -100 ps at
SS. At the level above, the clock tree must reach the block's pin early by
the block's insertion delay above, as it does for any macro whose Liberty
has clock tree arcs.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Each view has a check of our own, and each check has a ``-broken`` twin that
plants one fault in a copy and must see the check fail for that fault.

==========================  ====================================================  ==============================
target                      what must hold                                        planted fault
==========================  ====================================================  ==============================
``check-lef``               size equals the die, each pin equals the database's   ``vin_tvalid`` moved from M4
                            port edge by edge and layer by layer, ``VDD`` and     to M6
                            ``VSS`` equal the M9 straps, M1 to M7 obstructed
``check-liberty``           OpenSTA reads each view, every port has the           the SS view written from the
                            database's direction and clocks, and in a wrapper     SDC with ``set_driving_cell``
                            each input's worst setup and hold slack and each
                            output's worst setup slack lie within 2 ps of the
                            database with its SPEF, both under the functional
                            integration SDC
``check-sdc``               each integration SDC reads against the final          ``vout_tuser`` misspelled
                            netlist with no warning, and leaves no endpoint
                            unconstrained, no output without a delay and no
                            register without a clock
==========================  ====================================================  ==============================

The reset pins are left out of the slack comparison, because their bound
ignores the clock latency and the model's arcs contain it. The timer also
lists the reset synchronizers' first stage as unconstrained, because its
only path starts at a port with a bound and no input delay. The SDC check
counts such an endpoint as bounded when a path search ends there in that
bound.

The writer builds each output's load table from the driving cell's own
table, so on its own it leaves out the wire between the output buffer and
the pin, whose delay grows with the load at its far end. Its raw views put
the outputs up to 4.5 ps early under 10 fF. The build therefore times every
output again in the same one-corner session, with the SPEF read anew after
each ``set_load``, at each load index of the table, and writes those
delays and slews into the output tables. The wire is then inside the
tables, so each output pin's capacitance is 0 and the index is the external
load alone. Reading the SPEF again matters, because an output net timed
once under one load keeps it in a later timing.

On the database of the clean build of ae4de78 (the views under ``views/``)
every check passes at every corner. The output slacks agree with the
database's within 0.06 ps at SS, 0.13 ps at TT and 0.10 ps at FF, and the
input slacks within 0.01 ps. The tables are exact at their load indices.
Between two indices the view interpolates linearly over a slightly bent
curve, so at 10 fF an output can come out up to 0.13 ps early. The hold
slacks of the outputs are not compared, as noted above. Writing the
three views takes about 4 minutes a corner.
