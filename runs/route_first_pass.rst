First detailed route and sign-off
=================================

This run took the current RTL through detailed routing, filler, the final
report and the GDS for the first time, and then ran the whole sign-off
command on the routed database before any ECO. It was made in the working
tree between commits 6b48774 and 13a71c6. Its flow inputs equal those of
13a71c6 except the pattern of the 0.8 ns bound on Gray pointer bits, which
then still matched the pointer registers by name.

Flow
----

Global routing had no overflow, and after its repair ``clk_core`` missed
setup by 0.8 ps on six warp endpoints. Detailed routing on 8 threads took
54 minutes and 25.9 GB, and converged in nine passes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 10393 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 1314 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 100% with 24 violations.
        ...
        Completing 100% with 0 violations.

A second detailed route started at the same time in a clean clone was
killed by the kernel (signal 9). Two routes of this block need about 52 GB
together, more than the machine's 47 GB, so only one detailed route of
this block may run on the machine at a time.

Sign-off on the database before the ECO
---------------------------------------

``signoff run`` took 22 minutes on 6 cores. Setup and hold were met in both
modes at every corner, with the extracted parasitics and 5% derates::

    PASS  slack        36 of 36 items passed, 216 s
    FAIL  electrical   7 of 13 items passed, 212 s
            fail slew/func/SS: 61 pins over; worst _093945_/A2 0.3591 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 657 s
            fail slew/func/TT: 81.507 ps (at most 60), u_config.g_reg[12].u_active.q[12]$_SDFF_PN0_/CLK; 17 of 10137 pins over
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1115 s
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dinuba_vie (not signed off): 26 passed; failed: clocks, electrical, record

Every other check passed, among them equivalence, crossings, gate-level
simulation, routing, LVS by trace and the drop check with the M9 feed
points. The record check fails until the first run with ``--record``.

The data slew misses sit on nets of about 30 loads behind a ``BUFx3``,
which the flow's own extraction did not show over the limit. The clock slew
misses are on two leaves of the configuration registers' gated clocks,
whose ``BUFx12`` leaf buffers stand 33 to 36 um from their registers. The
sign-off extraction gives the leaf of ``g_reg[12].u_active`` 12.1 fF and
3.4 kohm, one segment alone 766 ohm, while the flow's extraction shows
16 ps of slew there.

ECO
---

The first ECO script inserted 121 hold buffers and then broke in detailed
routing. Read from a database, the incremental global route reroutes every
net, and the detailed route over the old wires reported 1.8 million markers
in its first pass, then connectivity breaks on untouched nets and a crash::

    [INFO FLW-1020] routed: setup 17.0 ps, hold 1.7 ps
    [INFO RSZ-0032] Inserted 121 hold buffers.
        Completing 100% with 1836076 violations.
    Error: checkConnectivity break, net u_gather.bank_wdata\[16\]
    Segmentation fault

The ECO now removes every signal wire after the incremental global route
and routes the block again on the new guides. It also repairs slew on the
extracted database and moves each leaf clock buffer that stands more than
20 um from a sink to the middle of its registers. A trial of the repair
part on this database, stopped before routing::

    [INFO FLW-1020] routed: setup 17.0 ps, hold 1.7 ps, 61 slew violations
    [INFO FLW-1024] Moved 6 leaf clock buffers to their registers.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 144 hold buffers.
    [INFO FLW-1020] repaired: setup 17.0 ps, hold 10.0 ps, 0 slew violations

==================================  =============  =====================
figure                              global route   routed, before ECO
==================================  =============  =====================
clk_core setup WNS (SS, flow)       -0.8 ps        +17.0 ps
setup slack, sign-off               n/a            +17.0 ps (func SS)
hold slack, sign-off                n/a            +1.7 ps (func FF)
router markers                      n/a            0
data slew over limit, sign-off      n/a            61 pins
clock-pin slew at TT, sign-off      n/a            81.5 ps (limit 60)
static drop, sign-off               n/a            2.81% (limit 3%)
power at TT, workload               n/a            69.1 mW, 41.2 of it macros
wire length                         484,687 um     367,128 um
standard-cell area (no taps)        n/a            11,148 um2
==================================  =============  =====================

The drop of 2.81% leaves little room under the 3% limit. The macro power
is what the macros' Liberty views and the specification's 1.5 and 1.0 mW
per macro give together (10 mW of it from the latter), so it is an
estimate, and so is the drop that rests on it.
