source $::env(DESIGN_FLOW_DIR)/scan_clock.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# leaves of each root's tree: nets driven by a tree buffer that clock flip-flops
proc tree_leaves {root} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$source getMaster] getName]]} continue
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set flops 1
                break
            }
        }
        if {!$flops} continue
        set upstream [[$source findITerm A] getNet]
        for {set depth 0} {$depth < 32 && $upstream ne "NULL"} {incr depth} {
            if {[llength [$upstream getBTerms]]} break
            set up_driver [driver_of $upstream]
            if {$up_driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$up_driver getInst] getMaster] getName]]} {
                set upstream NULL
                break
            }
            set upstream [[[$up_driver getInst] findITerm A] getNet]
        }
        if {$upstream ne "NULL" && [llength [$upstream getBTerms]] && [[lindex [$upstream getBTerms] 0] getName] eq $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each macro clock gate stands beside its macro's clock pin (25 fF) and drives it alone, so
# it is sized up to ICGx8DC: ICGx1 there took about 190 ps and a buffer after it another 60.
# The gate joins the register tree of its clock on the leaf nearest the pin; a pin far from
# every leaf takes a repeater beside the leaf buffer, on the leaf's input, so that its clock
# does not come early. Hung straight on that input, the long wire of a macro pin slowed the
# edge of a net that already feeds several leaves to 366 ps.
set near_leaf 30.0
set leaves [dict create]
set added 0
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set macro_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach entry $::macro_gates {
    lassign $entry name macro root
    if {![dict exists $leaves $root]} {
        dict set leaves $root [tree_leaves $root]
        if {![llength [dict get $leaves $root]]} {
            error "post_cts: the tree of $root has no leaf that clocks flip-flops"
        }
    }
    set gate [$block findInst $name]
    $gate swapMaster $gate_master
    lassign [[[$block findInst $macro] findITerm clk] getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set pin [$gate findITerm CLK]
    set best ""
    foreach net [dict get $leaves $root] {
        lassign [[driver_of $net] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set distance [expr {$best_distance / double($dbu)}]
    if {$distance <= $near_leaf} {
        $pin connect $best
        puts [format "post_cts: %s on %s, %.1f um from its buffer" $name [$best getName] $distance]
        continue
    }
    set leaf_buffer [[driver_of $best] getInst]
    set repeater [odb::dbInst_create $block $macro_master clkfeed_macro_$added]
    set feed [odb::dbNet_create $block clknet_feed_macro_$added]
    $feed setSigType CLOCK
    [$repeater findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$repeater findITerm Y] connect $feed
    set leaf_place [$leaf_buffer getLocation]
    $repeater setLocation [lindex $leaf_place 0] [lindex $leaf_place 1]
    $repeater setPlacementStatus PLACED
    $pin connect $feed
    puts [format "post_cts: %s on %s beside %s, %.1f um away" $name [$repeater getName] [$leaf_buffer getName] $distance]
    incr added
}

# Each register clock gate takes the place of the leaf buffer that clocks most of its
# registers: it stands beside that buffer, on the buffer's input net, and drives its
# registers itself. An ICGx1 left where the placer put it, on that input net, saw up to
# 155 ps of wire and 470 ps of slew at SS, and a gate's registers then came up to 90 ps
# apart from the next gate's. ICGx8DC drives about 20 fF in about 40 ps, near a leaf
# buffer's delay. A leaf left with no load goes.
set hung 0
set emptied 0
foreach entry $::register_gates {
    lassign $entry name root sinks
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set count [dict create]
    set pins {}
    foreach sink $sinks {
        lassign $sink instance terminal
        set iterm [[$block findInst $instance] findITerm $terminal]
        dict incr count [[$iterm getNet] getName]
        lappend pins $iterm
    }
    set best ""
    dict for {leaf_name number} $count {
        if {$best eq "" || $number > $most} {
            set best $leaf_name
            set most $number
        }
    }
    set leaf_buffer [[driver_of [$block findNet $best]] getInst]
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
    lassign [$leaf_buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $gated setSigType CLOCK
    foreach iterm $pins {
        set leaf [$iterm getNet]
        $iterm disconnect
        $iterm connect $gated
        set loads 0
        foreach other [$leaf getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            set driver [driver_of $leaf]
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $leaf
            incr emptied
        }
    }
    incr hung
}
puts "post_cts: $hung register clock gates in place of the leaf buffers of their registers, $emptied emptied leaves removed"

# a clock pin gets a buffer of its own beside it, fed from the net it is on
proc buffer_clock_pin {pin name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# the tree builder clones clock gates into the west band, and a clone's test enable stays on
# the original's scan_en leaf in its slice; it moves to the nearest leaf
set enable_leaves {}
foreach inst [$block getInsts] {
    if {[string match scan_en_*_leaf_* [$inst getName]]} {
        lappend enable_leaves $inst
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $enable_leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "" || [[$best findITerm Y] getNet] eq [$pin getNet]} continue
    $pin disconnect
    $pin connect [[$best findITerm Y] getNet]
    incr moved
}
puts "post_cts: $moved clock gate test enables moved to their nearest scan_en leaf"

# the tree is built, so the port budgets take their reference pins
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1

source $::env(DESIGN_FLOW_DIR)/band_clocks.tcl

# a register at the far end of a long leaf wire saw a clock edge slower than 60 ps; such a
# pin gets a buffer of its own beside it, on the same leaf net, and so takes its clock one
# buffer later. Port registers keep their arrival near the mean and are left as they are.
# Both edges count, since the falling one was the slower on such wires.
set sharpened 0
set kept 0
foreach pin [get_pins -of_objects [all_registers] -filter "lib_pin_name == CLK"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 45.0} continue
    if {[dict exists $port_pins [get_full_name $pin]]} {
        incr kept
        continue
    }
    buffer_clock_pin [sta::sta_to_db_pin $pin] clkslew_$sharpened
    incr sharpened
}
puts "post_cts: $sharpened register clock pins over 45 ps of slew get a buffer, $kept port registers keep theirs"
if {$sharpened} {
    estimate_parasitics -placement
}
foreach entry $::macro_gates {
    set macro [lindex $entry 1]
    set pin [get_pins "$macro/clk"]
    puts "post_cts: $macro clock arrives at [get_property $pin arrival_max_rise] ps"
}
report_clock_skew -digits 1

repair_timing_helper

# repair leaves hold misses where the source also starts a tight functional path, since a
# buffer at the source would slow that path too: the buffers go on the missing pin instead,
# for every scan input and for other pins with setup slack to spare. Paths from input ports
# keep a wider margin, because their capture clocks moved by up to 30 ps from this estimate
# to the routed tree, and the routed hold misses of the last run were all on such paths.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set port_margin 50.0
set added 0
for {set round 0} {$round < 12} {incr round} {
    # the paths are read out before any other query, which would free them
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint] [get_property $path slack] 0
    }
    set inputs [all_inputs -no_clocks]
    foreach path [find_timing_paths -from $inputs -path_delay min -slack_max $port_margin -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint] [get_property $path slack] 1
    }
    set pins [dict create]
    foreach {pin slack from_port} $ends {
        if {$from_port && [get_property $pin name] ni {D SI}} continue
        if {[get_property $pin name] eq "SI"} {
            dict set pins [get_full_name $pin] $pin
        } elseif {($slack < 0 || $from_port) && [get_property $pin slack_max] > 60} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    set pins [dict values $pins]
    if {![llength $pins]} break
    foreach pin $pins {
        insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
            -buffer_name hold_pin_$added -net_name hold_pin_net_$added
        incr added
    }
    estimate_parasitics -placement
}
puts "post_cts: $added hold buffers on missing pins"

# the tree's upper buffers draw the most current of any cell; two of them side by side in a
# channel dropped VSS by 22 mV where most of the block dropped 8, so each keeps about one
# M5 pitch of rail to itself. A macro clock gate hangs on a leaf and does not make its
# buffer an upper one.
set macro_gate_names [lmap entry $::macro_gates { lindex $entry 0 }]
set upper {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$load getName] in $macro_gate_names} continue
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
            lappend upper $inst
            break
        }
    }
}
set padded {}
foreach inst $upper {
    lappend padded [sta::find_instance [$inst getName]]
}
set_placement_padding -instances $padded -left 40 -right 40

# padding does not reach the rows above and below, and the two buffers of that hot spot
# stood one on the other; the later of two within one M5 pitch across and four rows up or
# down moves a pitch aside before legalization
set pitch [expr {round(5.4 * $dbu)}]
set reach [expr {round(1.1 * $dbu)}]
set core [$block getCoreArea]
set placed {}
set apart 0
foreach inst $upper {
    lassign [$inst getLocation] x y
    foreach other $placed {
        lassign [$other getLocation] other_x other_y
        if {abs($x - $other_x) < $pitch && abs($y - $other_y) < $reach} {
            if {$x + $pitch + [[$inst getMaster] getWidth] <= [$core xMax]} {
                $inst setLocation [expr {$x + $pitch}] $y
            } else {
                $inst setLocation [expr {$x - $pitch}] $y
            }
            incr apart
            break
        }
    }
    lappend placed $inst
}
puts "post_cts: [llength $upper] upper clock tree buffers padded, $apart moved apart"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source $::env(DESIGN_FLOW_DIR)/supplies.tcl
