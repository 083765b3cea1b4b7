array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the port buffer stays; everything the resizer hung below it goes
set port_net [[$block findBTerm scan_en] getNet]
set root ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set root [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$root eq "" || [llength [$port_net getITerms]] != 1} {
    error "scan_enable: scan_en does not feed one port buffer alone"
}

set loads {}
set old_buffers {}
set nets [list $root]
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^INV} $master]} {
            error "scan_enable: [$inst getName] inverts scan_en"
        } else {
            lappend loads $iterm
        }
    }
}
foreach iterm $loads {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
}
puts "scan_enable: [llength $loads] loads, [llength $old_buffers] buffers of the old tree removed"

# branches by region of the floorplan
set lanes $plan(lanes)
lassign $plan(row) row_bottom row_top
set west_edge [lindex $plan(slice,0) 0]
set east_edge [lindex $plan(slice,[expr {$lanes - 1}]) 1]
proc region_of {x y} {
    upvar 1 west_edge west_edge east_edge east_edge row_bottom row_bottom row_top row_top lanes lanes plan plan
    if {$x < $west_edge} { return west }
    if {$x >= $east_edge} { return east }
    if {$y >= $row_top} { return north }
    if {$y < $row_bottom} { return south }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {$x < [lindex $plan(slice,$lane) 1]} { return lane_$lane }
    }
    return east
}

set branches [dict create]
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    dict lappend branches [region_of $x $y] [list $iterm $x $y]
}

# groups: halve along the longer side until a group is small enough
proc bisect {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# the buffer is sized for its pins at about 1 fF each and its wire at 0.17 fF/um
proc buffer_cell {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {[llength $items] * (1.0 + 2.0 * 0.17) + 1.5 * $span * 0.17}]
    foreach {cell limit} {BUFx2 10 BUFx3 15 BUFx4f 20 BUFx6f 30 BUFx8 40 BUFx12f 60} {
        if {$load <= $limit} { return ${cell}_ASAP7_75t_R }
    }
    return BUFx16f_ASAP7_75t_R
}

# one buffer for each group, at the group's centre; returns the new buffers' inputs
proc buffer_groups {items size prefix} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inputs {}
    set index 0
    foreach group [bisect $items $size] {
        set name ${prefix}_$index
        set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [buffer_cell $group]] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $inputs
}

# leaves of 24 pins, then levels of at most 6 up to one driver a branch. The nets are left
# open to repair, which finds nothing to mend on them, because the tree builder connects the
# clock gates it clones to the enable net of the original.
set drivers {}
dict for {branch items} $branches {
    set items [buffer_groups $items 24 scan_en_${branch}_leaf]
    set level 1
    while {[llength $items] > 1} {
        set items [buffer_groups $items 6 scan_en_${branch}_level$level]
        incr level
    }
    lappend drivers {*}$items
    puts [format "scan_enable: %-7s %4d pins, %d levels" $branch [llength [dict get $branches $branch]] $level]
}

# branch drivers join in threes up to the port buffer
set level 0
while {[llength $drivers] > 3} {
    set drivers [buffer_groups $drivers 3 scan_en_trunk$level]
    incr level
}
foreach item $drivers {
    [lindex $item 0] connect $root
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "scan_enable: worst slew %.1f ps at %s" $worst $worst_pin]
