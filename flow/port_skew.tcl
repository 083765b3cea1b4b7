source $::env(DESIGN_FLOW_DIR)/scan_clock.tcl

# clock arrival at the stream port registers is held within 40 ps of their mean, against the
# specification's 58.8 ps, so that the reroute keeps some room; a late register moves to the
# nearest tree net of its own clock gate and polarity that arrives near the mean, and the early
# registers of a leaf get a buffer of their own between them and the leaf
set skew_target 40.0
set leaf_reach {25.0 60.0}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# port registers
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast* s_axis_tuser* s_axis_tvalid*}]
set stream_outputs [get_ports {s_axis_tready* verdict_valid* verdict_tag* verdict_match* verdict_rule*}]
set ends {}
foreach path [find_timing_paths -from $stream_inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to $stream_outputs -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    lappend ends [get_property $path startpoint]
}
set port_clock_pins [dict create]
foreach pin $ends {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
        dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
    }
}
if {![dict size $port_clock_pins]} {
    error "port_skew: no port registers found"
}

proc port_arrivals {pins} {
    set arrivals [dict create]
    dict for {name pin} $pins {
        dict set arrivals $name [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc mean_of {arrivals} {
    set sum 0.0
    dict for {name arrival} $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [dict size $arrivals]}]
}

proc sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "port_skew: no timing pin for [[$iterm getInst] getName]"
    }
    return $pin
}

# the clock gate or port above a tree net, and the count of inverters on the way
proc tree_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            return [list [$source getName] [expr {$inversions % 2}]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        }
        set net [[$source findITerm A] getNet]
    }
    return none
}

# tree nets, with their source and their sink pins
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    dict set leaves [$net getName] [list [tree_source $net] $sinks]
}

set arrivals [port_arrivals $port_clock_pins]
set mean [mean_of $arrivals]
set spread 0.0
dict for {name arrival} $arrivals {
    set spread [expr {max($spread, abs($arrival - $mean))}]
}
puts [format "port_skew: %d port registers, mean arrival %.1f ps, farthest %.1f ps from it" \
    [dict size $arrivals] $mean $spread]

# A clock gate whose port registers are late as a group takes its clock from the input of
# the buffer that drives it, one stage earlier, since no leaf of its own is nearer the mean.
set gate_arrivals [dict create]
dict for {name arrival} $arrivals {
    set leaf [[sta::sta_to_db_pin [dict get $port_clock_pins $name]] getNet]
    if {![dict exists $leaves [$leaf getName]]} continue
    set source [lindex [dict get $leaves [$leaf getName]] 0 0]
    if {[$block findInst $source] ne "NULL"} {
        dict lappend gate_arrivals $source $arrival
    }
}
set raised {}
dict for {gate_name gate_list} $gate_arrivals {
    set gate_mean [expr {[tcl::mathop::+ {*}$gate_list] / [llength $gate_list]}]
    if {$gate_mean <= $mean + $skew_target * 0.75} continue
    set gate_pin [[$block findInst $gate_name] findITerm CLK]
    set driver [driver_of [$gate_pin getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts [format "port_skew: gate %s %+.1f ps, no buffer ahead of it" $gate_name [expr {$gate_mean - $mean}]]
        continue
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    $gate_pin disconnect
    $gate_pin connect $upstream
    lappend raised $gate_name
    puts [format "port_skew: gate %s with %d port registers %+.1f ps takes its clock from %s" \
        $gate_name [llength $gate_list] [expr {$gate_mean - $mean}] [$upstream getName]]
}

set moved 0
set unmoved 0
set early [dict create]
dict for {name arrival} $arrivals {
    set iterm [sta::sta_to_db_pin [dict get $port_clock_pins $name]]
    set leaf [$iterm getNet]
    if {[dict exists $leaves [$leaf getName]] && [lindex [dict get $leaves [$leaf getName]] 0 0] in $raised} continue
    if {$arrival < $mean - $skew_target} {
        dict lappend early [$leaf getName] $iterm
        continue
    }
    if {$arrival <= $mean + $skew_target} continue

    # the nearest tree net of the same source whose nearest sink sees its clock near the mean
    set source none
    if {[dict exists $leaves [$leaf getName]]} {
        set source [lindex [dict get $leaves [$leaf getName]] 0]
    }
    if {$source eq "none"} {
        puts [format "port_skew: %s %+.1f ps, on %s outside the tree" $name [expr {$arrival - $mean}] [$leaf getName]]
        incr unmoved
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach reach $leaf_reach {
        dict for {candidate entry} $leaves {
            lassign $entry candidate_source sinks
            if {[llength $sinks] > 32} continue
            if {$candidate eq [$leaf getName] || $candidate_source ne $source} continue
            set nearest ""
            foreach sink $sinks {
                lassign [$sink getAvgXY] found sink_x sink_y
                set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set nearest_sink $sink
                }
            }
            if {$nearest > $reach} continue
            set candidate_arrival [get_property [sta_pin $nearest_sink] arrival_max_rise]
            if {$candidate_arrival < $mean - $skew_target / 2 || $candidate_arrival > $mean + $skew_target / 2} continue
            if {$best eq "" || $nearest < $best_distance} {
                set best $candidate
                set best_distance $nearest
                set best_arrival $candidate_arrival
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        puts [format "port_skew: %s %+.1f ps, no leaf within %.0f um near the mean" $name [expr {$arrival - $mean}] [lindex $leaf_reach end]]
        incr unmoved
        continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    puts [format "port_skew: %s %+.1f ps moves to %s (%+.1f ps, %.1f um)" $name [expr {$arrival - $mean}] \
        $best [expr {$best_arrival - $mean}] $best_distance]
    incr moved
}

# early registers of a leaf share a buffer placed among them
set buffered 0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
dict for {leaf_name iterms} $early {
    set leaf [$block findNet $leaf_name]
    set buffer [odb::dbInst_create $block $buffer_master clkport_$buffered]
    set net [odb::dbNet_create $block clkport_${buffered}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    puts "port_skew: [llength $iterms] early registers of $leaf_name behind [$buffer getName]"
    incr buffered
}
puts "port_skew: $moved late registers moved, $unmoved left, $buffered buffers for early ones"
