Placement from a clean clone
============================

Made by ``.ci/run`` in a fresh clone of commit 22b5ee1, with an empty home
folder and an empty build folder, in 18 minutes 27 seconds for all CI steps.
Its RTL differs from a809642 only by the reset of ``vout_tuser`` and
``vout_tlast`` in the output buffer (dc1887c), which moved the synthesis
and therefore the outline and the placement.

All nine CI steps passed::

    9 passed, 0 failed

Before the setup repair at placement, 53 endpoints missed. After it and the
second legalization the report reads::

    clk_core    WNS     -0.1 ps  TNS       -0.1 ps  2 failing endpoints
    clk_fabric  WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints
    path delay  WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints

The worst core path runs from ``u_composite.graphic_part[0][13]`` to
``u_composite.b10_data[0]``. The repair itself ended at +0.05 ps, and the
legalization after it lost the last 0.15 ps.

=================================  ===============  ===============
figure                             a809642          22b5ee1
=================================  ===============  ===============
cells after synthesis              78,306           77,685
cells placed (no taps)             74,598           74,799
standard-cell area                 10,415 um2       10,413 um2
core                               182.6 x 142.6    184.6 x 140.4 um
utilization at the floorplan       56.00%           55.99%
utilization placed                 55.5%            55.8%
SLVT share                         0%               0.1%
clk_core worst slack               +11.5 ps         -0.1 ps
=================================  ===============  ===============

The placed miss is within the 50 ps margin of the specification, but it
shows how little room the core clock has at 56% with LVT alone. The clock
tree and global route of this placement were not run.
