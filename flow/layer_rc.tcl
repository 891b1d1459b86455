# WIRE RESISTANCE AND CAPACITANCE
# The platform's values, with resistance for M8 and M9 from the extraction
# rules. The platform leaves both without resistance, which stops the
# supply drop analysis of a grid that uses them.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# The tree is routed on M4 and above, mostly M5, whose resistance is well
# under the platform's clock estimate.
set_wire_rc -clock -layer M5
