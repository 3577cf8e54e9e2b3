# The platform gives M8 and M9 no resistance, which stops the power analysis
# of the final report (PSM-0021). Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
