source $::env(DESIGN_FLOW_DIR)/cut_keepouts.tcl
cell_cut_keepouts
