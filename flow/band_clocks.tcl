array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The ungated registers of a band (u_front.discarding in the west) are few and far apart, so
# the tree builder hangs them on leaves of distant slices, up to 200 ps after the other port
# registers. Each such register gets a leaf buffer of its own beside it, and the leaves of a
# band share a band buffer, which takes the tree net whose arrival brings them nearest the
# mean of the port registers.

source $::env(DESIGN_FLOW_DIR)/port_registers.tcl
set port_pins [clock_port_pins clk]

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set port_names [dict keys $port_pins]
set mean [mean_arrival $port_names]
puts [format "band_clocks: %d port registers of clk, mean arrival %.1f ps" [llength $port_names] $mean]

# a register is gated when a clock gate lies between it and the port
proc behind_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

lassign $plan(row) row_bottom row_top
set west_edge [lindex $plan(slice,0) 0]
set east_edge [lindex $plan(slice,[expr {$plan(lanes) - 1}]) 1]
proc band_of {x y} {
    upvar 1 west_edge west_edge east_edge east_edge row_top row_top plan plan
    if {$x < $west_edge} { return west }
    if {$x >= $east_edge} { return east }
    if {$y >= $row_top} { return north }
    for {set lane 0} {$lane < $plan(lanes)} {incr lane} {
        if {$x < [lindex $plan(slice,$lane) 1]} { return lane_$lane }
    }
    return east
}

# ungated port registers off the mean by more than 20 ps, by band
set tolerance 20.0
set bands [dict create]
foreach name $port_names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {abs($arrival - $mean) <= $tolerance} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[behind_gate $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    set band [band_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict lappend bands $band [list $iterm $x $y]
    puts [format "band_clocks: %s in the %s band at %.1f ps" $name $band $arrival]
}

# the ungated tree: nets reached from the clock port through buffers alone
set tree_nets {}
set nets [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
    }
}

# A band buffer's arrival is taken as the net's driver output, its wire at 0.0016 ps/um2
# (M5 from layer_rc) and the two buffers below; the estimate of the two is corrected by
# each trial, and the best of at most four trials stays. A band buffer more than 100 um from
# its net stands halfway, so that it drives half of the wire.
proc try_net {net band_buffer x y names} {
    set band_input [$band_buffer findITerm A]
    $band_input disconnect
    $band_input connect $net
    $band_buffer setLocation $x $y
    estimate_parasitics -placement
    return [mean_arrival $names]
}

# registers of a band more than 80 um apart get band buffers of their own
proc split_band {registers} {
    set xs [lmap entry $registers { lindex $entry 1 }]
    set ys [lmap entry $registers { lindex $entry 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[llength $registers] < 2 || max($width, $height) <= 80 * $dbu} { return [list $registers] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $registers]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_band [lrange $sorted 0 [expr {$half - 1}]]] [split_band [lrange $sorted $half end]]]
}
set groups [dict create]
dict for {band registers} $bands {
    set index 0
    foreach group [split_band $registers] {
        dict set groups ${band}_$index $group
        incr index
    }
}

set added 0
dict for {band registers} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $registers {
        lassign $entry iterm x y
        incr sum_x $x
        incr sum_y $y
    }
    set band_x [expr {$sum_x / [llength $registers]}]
    set band_y [expr {$sum_y / [llength $registers]}]
    set band_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] clkband_$band]
    set band_net [odb::dbNet_create $block clkband_${band}_net]
    $band_net setSigType CLOCK
    [$band_buffer findITerm Y] connect $band_net
    $band_buffer setLocation $band_x $band_y
    $band_buffer setPlacementStatus PLACED

    set names {}
    set before {}
    foreach entry $registers {
        lassign $entry iterm x y
        lappend before $iterm [$iterm getNet] [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] clkband_${band}_$added]
        set leaf_net [odb::dbNet_create $block clkband_${band}_${added}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $band_net
        [$leaf findITerm Y] connect $leaf_net
        $iterm disconnect
        $iterm connect $leaf_net
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr added
    }

    set candidates {}
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[lsearch -exact [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set length [expr {(abs($driver_x - $band_x) + abs($driver_y - $band_y)) / double($dbu)}]
        if {$length > 250.0} continue
        set start [get_property [get_pins "[[$driver getInst] getName]/Y"] arrival_max_rise]
        if {$length > 100.0} {
            set wire [expr {0.0008 * $length * $length}]
            set x [expr {($driver_x + $band_x) / 2}]
            set y [expr {($driver_y + $band_y) / 2}]
        } else {
            set wire [expr {0.0016 * $length * $length}]
            set x $band_x
            set y $band_y
        }
        lappend candidates [list $net $start $wire $length $x $y]
    }
    if {![llength $candidates]} {
        error "band_clocks: no tree net within 250 um of the $band band's registers"
    }

    set below 60.0
    set best ""
    set tried {}
    for {set trial 0} {$trial < 4} {incr trial} {
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate net start wire length x y
            if {[lsearch -exact $tried $net] >= 0} continue
            lappend ranked [list $net [expr {abs($start + $wire + $below - $mean) + 0.05 * $length}] $start $wire $x $y]
        }
        if {![llength $ranked]} break
        lassign [lindex [lsort -real -index 1 $ranked] 0] net score start wire x y
        lappend tried $net
        set arrival [try_net $net $band_buffer $x $y $names]
        set below [expr {$arrival - $start - $wire}]
        puts [format "band_clocks: %s band on %s gives %.1f ps" $band [$net getName] $arrival]
        if {$best eq "" || abs($arrival - $mean) < abs($best_arrival - $mean)} {
            set best [list $net $x $y]
            set best_arrival $arrival
        }
        if {abs($best_arrival - $mean) < 8.0} break
    }
    lassign $best net x y

    # a band that no tree net brings nearer the mean stays on its old leaves
    set worst_before 0.0
    foreach {iterm net_before arrival} $before {
        set worst_before [expr {max($worst_before, abs($arrival - $mean))}]
    }
    if {abs($best_arrival - $mean) >= $worst_before} {
        foreach {iterm net_before arrival} $before {
            set leaf [[$iterm getNet] getFirstOutput]
            $iterm disconnect
            $iterm connect $net_before
            set leaf_net [$leaf getNet]
            odb::dbInst_destroy [$leaf getInst]
            odb::dbNet_destroy $leaf_net
        }
        odb::dbInst_destroy $band_buffer
        odb::dbNet_destroy $band_net
        estimate_parasitics -placement
        puts [format "band_clocks: %s stays on its leaves, %.1f ps at best against %.1f ps" $band $best_arrival $worst_before]
        continue
    }
    try_net $net $band_buffer $x $y $names
    set arrivals [lmap name $names { get_property [get_pins $name] arrival_max_rise }]
    puts [format "band_clocks: %s of %d registers on %s, %.1f to %.1f ps against a mean of %.1f ps" \
        $band [llength $names] [$net getName] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}
