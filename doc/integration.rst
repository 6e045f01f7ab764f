Dinuba-VIE integration notes
============================

The processor places four copies of ``dinuba_vie``, one for each camera
feed. Each copy is a flat ASAP7 hard macro with eight SRAM macros inside.
This note lists what the level above must provide. The ports, registers and
ordering rules are in the interface specification.

Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz and ``clk_fabric`` at 800 MHz, with no phase
relation between them. Both enter on the south edge. The block's own
crossings are closed inside it, so the level above needs no exception
between the two clocks at the block's pins.

``rst_core_n`` and ``rst_fabric_n`` are asynchronous, active low, and may be
asserted independently. Hold each low for at least two cycles of its clock.
The fabric reset must also reset the interconnect port that the block's
AXI4 master connects to, so that every transaction outstanding on that port
is cancelled. The block keeps no record of such transactions across the
reset, and read data of a cancelled burst would otherwise be taken as the
data of a new request.

Memory
------

The block reads texture tiles and its matte history and writes the matte
history over one 64-bit AXI4 port with 2-bit IDs. The texture needs up to
256 KB with an 8 KB row stride, and the matte history needs 1 KB per line,
2 MB at the largest frame. The two regions must not overlap. With 80 ns of
read and write latency the sustained workload keeps its rate.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` high. There are eight chains.
Chains 0 to 5 are clocked by ``clk_core`` and chains 6 and 7 by
``clk_fabric``. ASAP7's scan flops have only an inverted output, so a chain
inverts the data at each flop, and the pattern tool must know the chain's
inversion parity.

Power
-----

The supply pins are the M9 straps of the block's grid. The static drop is
judged with feed points on M9 at a stated pitch, as the processor's grid
feeds the block: 16 um bumps every 50 um for each rail, interleaved, as the
specification (section Power grid and clocks) describes. With those points
the sign-off drop check gave 2.80% (19.6 mV) of the supply at 69.0 mW on the
workload, in the first clean build. The processor's own drop to those
points adds to it, so the block leaves only 0.2% of the 3% budget to the
level above, and that figure rests on estimated SRAM power.
