# setup repair ahead of the tree: the T stage and the front's acceptance paths come out of
# the placer a few tens of ps short; hold waits for the built tree, and the margin stands
# for the tree's skew
repair_timing_helper -setup -setup_margin 20
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

source $::env(DESIGN_FLOW_DIR)/scan_enable.tcl
source $::env(DESIGN_FLOW_DIR)/supplies.tcl
