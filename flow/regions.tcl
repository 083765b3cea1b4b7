# each lane's acceptance logic stays in the west band beside its pins, so that the paths
# from the stream ports to TREADY are short, and the rest of the lane, the input register
# (beat_*) with it, stays in the lane's channel beside the tokenizer and the macro pins;
# only the input register's paths then cross the block
array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $plan(core) core_x0 core_y0 core_x1 core_y1
lassign $plan(halo) halo_x halo_y
set slot [expr {($core_y1 - $core_y0) / $plan(lanes)}]
set east [expr {$plan(west_band) - $halo_x}]

proc region {name x0 y0 x1 y1} {
    upvar 1 block block dbu dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    return [odb::dbGroup_create $region $name]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|ICG)} [$master getName]]}]
}

# the netlist is flat, so only registers and macros carry the lane's name
proc lane_of {inst} {
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
        return $lane
    }
    return shared
}

# the gates ahead of the front's data pins, back to the ports or other registers
proc data_cone {flops} {
    set cone {}
    set seen [dict create]
    set nets {}
    foreach flop $flops {
        lappend nets [[$flop findITerm D] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [$inst isDoNotTouch] || [$inst getGroup] ne "NULL"} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            lappend cone $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend nets [$input getNet] }
            }
        }
    }
    return $cone
}

# the lanes whose registers and macros a gate drives, through other gates
proc driven_lanes {inst} {
    set name [$inst getName]
    if {[dict exists $::lane_driven $name]} {
        return [dict get $::lane_driven $name]
    }
    dict set ::lane_driven $name {}
    set lanes {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_register $load]} {
                set found [lane_of $load]
            } else {
                set found [driven_lanes $load]
            }
            foreach lane $found {
                if {$lane ni $lanes} { lappend lanes $lane }
            }
        }
    }
    dict set ::lane_driven $name $lanes
    return $lanes
}

# fronts
for {set lane 0} {$lane < $plan(lanes)} {incr lane} {
    set group [region lane_front_$lane $core_x0 [expr {$core_y0 + $lane * $slot}] \
        $east [expr {$core_y0 + ($lane + 1) * $slot}]]
    set flops {}
    foreach inst [$block getInsts] {
        set cell [$inst getName]
        if {![regexp "^gen_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.u_front\\." $cell]} continue
        if {[regexp {\.u_front\.beat_} $cell]} continue
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        lappend flops $inst
    }
    if {[llength $flops] == 0} {
        error "regions: lane $lane has no acceptance logic to hold beside its pins"
    }
    set gates [data_cone $flops]
    foreach inst [concat $flops $gates] {
        $group addInst $inst
    }
    puts "regions: lane_front_$lane holds [llength $flops] flip-flops and [llength $gates] gates"
}

# channels: every register of the lane outside its front, and every gate that drives
# only that lane's registers
set groups {}
for {set lane 0} {$lane < $plan(lanes)} {incr lane} {
    lassign $plan(channel,$lane) channel_x0 channel_x1
    lappend groups [region lane_$lane $channel_x0 $core_y0 $channel_x1 $core_y1]
    set count($lane,registers) 0
    set count($lane,gates) 0
}
set ::lane_driven [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst isDoNotTouch]} continue
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    if {[is_register $inst]} {
        set lanes [lane_of $inst]
        set kind registers
    } else {
        set lanes [driven_lanes $inst]
        set kind gates
    }
    if {[llength $lanes] != 1 || $lanes eq "shared"} continue
    [lindex $groups $lanes] addInst $inst
    incr count($lanes,$kind)
}
for {set lane 0} {$lane < $plan(lanes)} {incr lane} {
    if {$count($lane,registers) == 0} {
        error "regions: lane $lane has no register to hold in its channel"
    }
    puts "regions: lane_$lane holds $count($lane,registers) registers and $count($lane,gates) gates"
}
