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

# Each register clock gate hangs on the leaf that clocks most of its registers, in their
# middle, and drives them itself, so that the upper tree stays as built. Hung on the leaf
# buffer's input instead, a gate lengthened that net, whose far leaves then came up to
# 250 ps late, more at FF than at SS. ICGx8DC drives such a group in about 40 ps.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set hung 0
set grouped 0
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
    # The seed registers launch into every lane's T stage, and behind a gate on their leaf
    # they came 134 ps after lane 2's lookup registers at SS, +10.4 ps of setup in the last
    # run. Their gates take the net above the leaf, one buffer sooner.
    set clock_net [$block findNet $best]
    if {[regexp {u_(dict|trans)_seed_gate} $name]} {
        set leaf_buffer [[driver_of $clock_net] getInst]
        set above [[$leaf_buffer findITerm A] getNet]
        if {$above ne "NULL" && [driver_of $above] ne "NULL"} {
            set clock_net $above
            puts "post_cts: $name on [$above getName], above [$leaf_buffer getName]"
        }
    }
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $clock_net
    $gate setPlacementStatus PLACED
    $gated setSigType CLOCK

    # The registers of one gate can lie in two groups: lane 0's second verdict slot had 13 of
    # them in one place and 3 about 95 um away, and its gate, at their mean, drove a 77 um wire
    # with 67.7 ps of slew at TT once routed. The gate stands at the median of its registers,
    # and those more than 30 um from it share a buffer in their own middle.
    set gate_x [median [lmap iterm $pins { lindex [$iterm getAvgXY] 1 }]]
    set gate_y [median [lmap iterm $pins { lindex [$iterm getAvgXY] 2 }]]
    $gate setLocation $gate_x $gate_y
    set far {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > 30 * $dbu} {
            lappend far $iterm
        }
    }
    set group_net $gated
    if {[llength $far] > [llength $pins] / 2} {
        puts "post_cts: $name: [llength $far] of [llength $pins] registers more than 30 um from it, left on the gate"
        set far {}
    }
    if {[llength $far]} {
        set group_x [expr {round([tcl::mathop::+ {*}[lmap iterm $far { lindex [$iterm getAvgXY] 1 }]] / double([llength $far]))}]
        set group_y [expr {round([tcl::mathop::+ {*}[lmap iterm $far { lindex [$iterm getAvgXY] 2 }]] / double([llength $far]))}]
        set group_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] clkgroup_$grouped]
        set group_net [odb::dbNet_create $block clkgroup_${grouped}_net]
        $group_net setSigType CLOCK
        [$group_buffer findITerm A] connect $gated
        [$group_buffer findITerm Y] connect $group_net
        $group_buffer setLocation $group_x $group_y
        $group_buffer setPlacementStatus PLACED
        puts [format "post_cts: %s: %d of %d registers more than 30 um from it on clkgroup_%d" \
            $name [llength $far] [llength $pins] $grouped]
        incr grouped
    }
    foreach iterm $pins {
        $iterm disconnect
        if {$iterm in $far} {
            $iterm connect $group_net
        } else {
            $iterm connect $gated
        }
    }
    incr hung
}
puts "post_cts: $hung register clock gates hung on the leaves of their registers, $grouped far groups buffered"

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

# Each macro clock gate stands beside its macro's clock pin (25 fF) and drives it alone, so
# it is sized up to ICGx8DC: ICGx1 there took about 190 ps and a buffer after it another 60.
# It joins the register tree of its clock on the leaf within reach whose registers come
# nearest the mean of the port registers, since the nearest leaf was at times one at the
# end of a long wire, 85 ps late at SS and 250 ps at FF. A pin out of reach of every leaf
# takes a repeater beside the nearest leaf buffer, on that leaf's input, so that its clock
# does not come early. Hung straight on that input, the long wire of a macro pin slowed the
# edge of a net that already feeds several leaves to 366 ps.
proc leaf_arrival {net} {
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set clock_pin [get_pins -of_objects [sta::find_instance [[$iterm getInst] getName]] -filter "name == CLK"]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} { return "" }
    return [expr {$total / $count}]
}
set reach 40.0
set leaves [dict create]
set added 0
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
    set nearest ""
    set best ""
    foreach net [dict get $leaves $root] {
        # a band leaf was set for its few port registers alone
        if {[string match clkband_* [$net getName]]} continue
        lassign [[driver_of $net] getAvgXY] found leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
        if {$distance > $reach} continue
        set arrival [leaf_arrival $net]
        if {$arrival eq ""} continue
        if {$best eq "" || abs($arrival - $mean) < abs($best_arrival - $mean)} {
            set best $net
            set best_arrival $arrival
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        $pin connect $best
        puts [format "post_cts: %s on %s, %.1f um from its buffer, registers at %.1f ps" $name [$best getName] $best_distance $best_arrival]
        continue
    }
    set leaf_buffer [[driver_of $nearest] getInst]
    set repeater [odb::dbInst_create $block $macro_master clkfeed_macro_$added]
    set feed [odb::dbNet_create $block clknet_feed_macro_$added]
    $feed setSigType CLOCK
    [$repeater findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$repeater findITerm Y] connect $feed
    set leaf_place [$leaf_buffer getLocation]
    $repeater setLocation [lindex $leaf_place 0] [lindex $leaf_place 1]
    $repeater setPlacementStatus PLACED
    $pin connect $feed
    puts [format "post_cts: %s on %s beside %s, %.1f um away" $name [$repeater getName] [$leaf_buffer getName] $nearest_distance]
    incr added
}
estimate_parasitics -placement

# The tree builder balanced the lane clock trees against the register tree only coarsely, and
# a lane's front registers on one leaf came 66 ps before the port register mean at SS. A leaf
# whose port registers come more than 15 ps before that mean on average gets a buffer in front
# of all its loads, about 30 ps later, and a second one if it is still that early. Sign-off
# holds port registers to the mean of every register, about 14 ps after the port register
# mean in the last run, and read lane 2's front registers 63.8 ps early where they came 31.6 ps
# early here, so 40 ps left them out and 20 ps left a register 23.8 ps early. The mean is
# taken once, before any delay.
proc delay_early_leaves {port_names reference early_by rounds} {
    set delayed [llength [get_cells -quiet clkdelay_*]]
    for {set round 0} {$round < $rounds} {incr round} {
        set leaf_nets [dict create]
        set leaf_arrivals [dict create]
        foreach name $port_names {
            set pin [get_pins $name]
            set net [get_nets -of_objects $pin]
            dict set leaf_nets [get_full_name $net] $net
            dict lappend leaf_arrivals [get_full_name $net] [get_property $pin arrival_max_rise]
        }
        set added 0
        dict for {net_name arrivals} $leaf_arrivals {
            set total 0.0
            foreach arrival $arrivals { set total [expr {$total + $arrival}] }
            set average [expr {$total / [llength $arrivals]}]
            if {$average >= $reference - $early_by} continue
            set loads [get_pins -of_objects [dict get $leaf_nets $net_name] -filter "direction == input"]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads -buffer_name clkdelay_$delayed -net_name clkdelay_${delayed}_net
            [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
            puts [format "post_cts: %d port registers on %s at %.1f ps against a mean of %.1f ps, %d loads behind clkdelay_%d" \
                [llength $arrivals] $net_name $average $reference [llength $loads] $delayed]
            incr delayed
            incr added
        }
        if {!$added} break
        estimate_parasitics -placement
    }
}
set reference [mean_arrival $port_names]
set early_by 15.0
delay_early_leaves $port_names $reference $early_by 2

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
# M5 pitch of rail to itself. Macro and register clock gates and the delay buffers of early
# leaves hang on leaves and do not make their buffers upper ones.
set leaf_gate_names [concat [lmap entry $::macro_gates { lindex $entry 0 }] [lmap entry $::register_gates { lindex $entry 0 }]]
set upper {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$load getName] in $leaf_gate_names || [string match clkdelay_* [$load getName]]} continue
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

# After repair and legalization some leaves of port registers read up to 60 ps earlier than
# when the delays were placed (lane 2 front leaves at 497 ps against a mean of 532 ps on a
# placement of 27959ba), so the delays are placed again on the legal placement. The global
# route stage repairs the hold that they take from paths into these registers.
delay_early_leaves $port_names $reference $early_by 2
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source $::env(DESIGN_FLOW_DIR)/supplies.tcl
