# each lane's acceptance logic stays in the west band beside its pins, so that the paths
# from the stream ports to TREADY are short; the input register (beat_*) is left to the
# placer, which draws it to the tokenizer in the lane's channel
array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $plan(core) core_x0 core_y0 core_x1 core_y1
lassign $plan(halo) halo_x halo_y
set slot [expr {($core_y1 - $core_y0) / $plan(lanes)}]
set east [expr {$plan(west_band) - $halo_x}]

for {set lane 0} {$lane < $plan(lanes)} {incr lane} {
    set name lane_front_$lane
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round(($core_y0 + $lane * $slot) * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round(($core_y0 + ($lane + 1) * $slot) * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set cell [$inst getName]
        if {![regexp "^gen_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.u_front\\." $cell]} continue
        if {[regexp {\.u_front\.beat_} $cell]} continue
        $group addInst $inst
        incr members
    }
    if {$members == 0} {
        error "regions: lane $lane has no acceptance logic to hold beside its pins"
    }
    puts "regions: $name holds $members cells"
}
