# Layer parasitics, with M8 and M9 added
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives the power layers no resistance, which stops drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
