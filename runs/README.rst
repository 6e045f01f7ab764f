Runs
====

One row a run, newest last. WNS and TNS are setup at the slow corner for
clk_core, with ideal clocks and placement parasitics up to placement, and
with the built tree after it, and from sign-off's extraction on a routed
database. Hold is the worst clk_core hold slack at the fast corner. DRC is
the sign-off deck's count of judged markers.

==================  ========  ==========  =========  ==========  ====  ========  =====  =========  ==========================
run                 commit    stage       WNS (ps)   TNS (ps)    hold  overflow  DRC    area um2   record
==================  ========  ==========  =========  ==========  ====  ========  =====  =========  ==========================
first RTL           8748f4a   placement   -234.0     -74,097     n/a   n/a       n/a    9,840      place_first_rtl.rst
back pipelined      c9c1afd   placement   -33.2      -185        n/a   n/a       n/a    9,674      place_back_repair.rst
front pipelined     a809642   placement   +11.5      0           n/a   n/a       n/a    10,415     place_front_pipelined.rst
first tree          a809642   tree        -38.2      -638        +4.6  n/a       n/a    n/a        cts_first_tree.rst
macro leaves        a809642   tree        +1.0       0           +7.5  n/a       n/a    11,162     grt_first_route.rst
macro leaves        a809642   global      -1.5       -4          +9.8  0         n/a    11,194     grt_first_route.rst
macro buffers       a809642   tree        +1.0       0           +7.5  n/a       n/a    11,127     cts_balanced_gates.rst
gates balanced      a809642   tree        +1.0       0           +7.2  n/a       n/a    11,098     cts_balanced_gates.rst
gates balanced      a809642   global      -1.6       -5          +9.8  0         n/a    11,126     cts_balanced_gates.rst
clean clone         22b5ee1   placement   -0.1       -0.1        n/a   n/a       n/a    10,413     place_clean_clone.rst
current RTL         13a71c6*  global      -0.8       -2.5        +9.9  0         n/a    n/a        route_first_pass.rst
current RTL         13a71c6*  routed      +17.0      0           +1.7  0         0      11,148     route_first_pass.rst
clean build         336471a   ECO         +19.4      0           -0.3  0         0      11,155     signoff_first_clean.rst
grid, scan tree     727b40c*  global      -1.9       -7.5        +7.0  0         n/a    n/a        signoff_closure.rst
clean build         b574147   global      -1.1       -5.8        +9.4  0         n/a    n/a        signoff_closure.rst
clean build         b574147   ECO         +16.9      0           +6.0  0         0      11,205     signoff_closure.rst
clean build         d1f720b   ECO         +16.9      0           +6.0  0         0      11,205     signoff_closure.rst
clean build         ae4de78   ECO         +15.5      0           +6.1  0         0      11,205     release_1.0.rst
release 1.2 first   01b7c26   global      -2.6       -8.6        0.0   0         n/a    n/a        release_1.2.rst
release 1.2 first   01b7c26   ECO         +19.4      0           +0.1  0         0      11,208     release_1.2.rst
release 1.3 first   07eade8   global      -1.7       -7.5        0.0   0         n/a    n/a        release_1.3.rst
release 1.3 first   07eade8   ECO         +13.2      0           +5.5  0         0      11,220     release_1.3.rst
==================  ========  ==========  =========  ==========  ====  ========  =====  =========  ==========================

Area is the standard-cell area without taps and macros. A star marks a run
of the working tree whose flow inputs differ from that commit, as its
record says: for 13a71c6 in one constraint pattern, and for 727b40c by the
placement stage's false path on ``scan_en``, which came in 4da1538. The
first ECO row of b574147 failed sign-off on the scan enable tree's supply
pins, and the row of d1f720b is the same build with the ECO fixed, which
passed. The build of ae4de78 has the supply pins connected at placement,
and its global route equals that of b574147.

The static drop of the placed grid of a809642 is estimated in
ir_estimate_place.rst (1.63% on VDD, 1.36% on VSS, bumps every 50 um).

Release 1.0 and what ran for it are in release_1.0.rst, and the clip ECO
of release 1.1 in eco_clip.rst. The rows of release 1.2 are of the
copy's RTL (clip and fix patches) through the same flow, in a run whose
flow inputs are those of 01b7c26 (release_1.2.rst), and those of release
1.3 the same with the swap mend, in a run of the working tree whose flow
inputs are those of 07eade8 (release_1.3.rst).
