source $::env(PLATFORM_DIR)/setRC.tcl

# the platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# the platform gives the grid's top layers no resistance, which stops IR analysis;
# these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
