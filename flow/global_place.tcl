source $::env(DESIGN_FLOW_DIR)/test_buffers.tcl
source $::env(DESIGN_FLOW_DIR)/spare_cells.tcl
source $::env(DESIGN_FLOW_DIR)/scan_stitch.tcl

# the lane regions have steered global placement; the detailed placer would keep
# every other cell out of them, the port buffers too, so they end here
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[string match lane_* [$group getName]]} {
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    if {[string match lane_* [$region getName]]} {
        odb::dbRegion_destroy $region
    }
}
