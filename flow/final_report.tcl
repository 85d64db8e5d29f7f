# the platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops without it; values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
