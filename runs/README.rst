Runs
====

One row a run, newest last. WNS and TNS are setup at the slow corner for
clk_core (clk_fabric met in every run), with ideal clocks and placement
parasitics. Hold, overflow and DRC need the clock tree and routing, which
no run has reached yet.

==================  ========  ==========  =========  ==========  ====  ========  =====  =========  ==========================
run                 commit    stage       WNS (ps)   TNS (ps)    hold  overflow  DRC    area um2   record
==================  ========  ==========  =========  ==========  ====  ========  =====  =========  ==========================
first RTL           8748f4a   placement   -234.0     -74,097     n/a   n/a       n/a    9,840      place_first_rtl.rst
back pipelined      c9c1afd   placement   -33.2      -185        n/a   n/a       n/a    9,674      place_back_repair.rst
front pipelined     a809642   placement   +11.5      0           n/a   n/a       n/a    10,415     place_front_pipelined.rst
==================  ========  ==========  =========  ==========  ====  ========  =====  =========  ==========================

Area is the standard-cell area without taps and macros.

The static drop of the placed grid of a809642 is estimated in
ir_estimate_place.rst (1.63% on VDD, 1.36% on VSS, bumps every 50 um).
