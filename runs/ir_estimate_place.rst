Static drop of the placed grid
==============================

Made by ``make ir-estimate`` on the placed database of commit a809642
(``flow/scripts/ir_estimate.tcl``), as a first answer to review finding R10
before any routed design exists. The grid is fed only through bumps on the
M9 straps every 50 um in both directions, 16 um wide, as the processor's
grid would feed the block, not over every strap.

Power comes from OpenSTA at the typical corner with a toggle rate of a
tenth of the clock on every net, because no workload was simulated on a
netlist yet. The macros' Liberty views carry their own power (31 mW for
the eight in ``report_power``), so PSM is given the specification's
estimates instead, 1.5 mW a bank and 1.0 mW a line buffer. M8 and M9 get
the resistance of the extraction rules, since the platform gives them none.

::

    Net              : VDD
    Total power      : 3.02e-02 W
    Supply voltage   : 7.00e-01 V
    Worstcase IR drop: 1.14e-02 V
    Percentage drop  : 1.63 %

    Net              : VSS
    Worstcase IR drop: 9.49e-03 V
    Percentage drop  : 1.36 %

Both rails are within the 3% limit at this pitch. The figure is an
estimate: the activity is assumed, the macro power is the specification's
estimate, signal wires are not yet drawn, and the sign-off drop check, which
uses the workload's activity and the kit's resistances, has not run. The
integration notes give the block's figure once that check has run.
