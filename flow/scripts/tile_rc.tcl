# Top layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, which stops the flow's drop analysis
# (PSM-0021) once the top's straps are there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
