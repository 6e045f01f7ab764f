# Final report: resistance of the top power layers
#
# The platform gives M8 and M9 no resistance, so the flow's own drop
# analysis stops (PSM-0021). These are the values of the platform's
# extraction rules for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
