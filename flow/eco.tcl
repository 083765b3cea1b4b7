source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own, the same for both corners;
# the estimate from placement comes first, so that every net that the repair touches is
# estimated again from its places rather than from a wire load model
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_before_drv.rpt

# each net's pins and each cell's master and place, to find what the repair touched
proc snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [list $nets $cells]
}

remove_fillers
global_route -start_incremental
lassign [snapshot] nets_before cells_before

source $::env(DESIGN_FLOW_DIR)/port_registers.tcl

# Sign-off holds the port registers of clk to 58.8 ps (5% of the period) around the mean clock
# arrival of the registers of clk at SS, each read midway between its early and late arrival,
# as the SDC's own helper measures it. The tree stage steers by an estimate, and in the second
# routed run of release 1.1 a west band register came 58.9 ps early once routed, where this
# session read the same figure. A leaf whose port registers come more than 50 ps early gets a
# BUFx12f in front of its loads, as in the clock tree stage.
proc early_port_leaves {limit} {
    set port_pins [clock_port_pins clk]
    lassign [::clock_arrival::measure clk] name pins means
    set mean [expr {[dict get $means slow] * 1e12}]
    set leaves [dict create]
    set worst 0.0
    dict for {pin corners} $pins {
        set full [sta::get_full_name $pin]
        if {![dict exists $port_pins $full]} continue
        set early [expr {$mean - [dict get $corners slow] * 1e12}]
        set worst [expr {max($worst, $early)}]
        if {$early > $limit} {
            dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $full]]] $full
        }
    }
    puts [format "eco: port registers of clk at SS against a mean of %.1f ps, the earliest %.1f ps before it" $mean $worst]
    return $leaves
}
set delayed 0
dict for {leaf registers} [early_port_leaves 50.0] {
    set net [get_nets -of_objects [get_pins [lindex $registers 0]]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads \
        -buffer_name eco_clkdelay_$delayed -net_name eco_clkdelay_net_$delayed
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
    puts "eco: [llength $registers] port registers on $leaf more than 50 ps early, [llength $loads] loads behind eco_clkdelay_$delayed"
    incr delayed
}
if {$delayed} {
    early_port_leaves 50.0
}

# repair on the extracted parasitics: slew and capacitance first, then setup, then hold; the
# margins cover the wires that the router will lay anew
set_dont_use $::env(DONT_USE_CELLS)

# The rotate selects of the tokenizers drive over 120 gates spread across a lane's channel,
# whose wires an estimate from places prices at half their extracted delay; once repair has
# touched such a net it reads it from that estimate, and the routed result missed by 40 ps
# again. Split into trees, the parts are short and read nearly as routed. The buffers of
# such a split are sized on the same estimate: with a slew margin of 10%, two of them drove
# 64 pins each at up to 325 ps once routed, so slew keeps a quarter of its limit in hand.
set_max_fanout 64 [current_design]
repair_design -slew_margin 25 -cap_margin 10 -verbose

# On the second routed run of release 1.1 the setup repair stopped on GRT-0703 (no routed
# segment reaches a pin), also with pin swapping and gate cloning left out, and ran through
# with buffer removal left out, which joins two routed nets into one.
repair_timing_helper -setup -setup_margin 15 -skip_buffer_removal
# hold buffers at the missing pins of the paths that the query finds, where a pin has setup
# to spare (and, with names given, is one of those pins); buffers take PREFIX_N and
# PREFIX_net_N
proc hold_at_pins {rounds prefix names args} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        # the paths are read out before any other query, which would free them
        set ends {}
        foreach path [find_timing_paths {*}$args -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
            lappend ends [get_property $path endpoint]
        }
        set pins {}
        foreach pin $ends {
            if {([llength $names] == 0 || [get_property $pin name] in $names) && [get_property $pin slack_max] > 60} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} break
        foreach pin $pins {
            insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            incr added
        }
    }
    return $added
}

# A hold miss on a path from an input port gets its buffers at the missing pin, where that
# pin has setup to spare. Repair put them on the port's net, ahead of the lane's acceptance
# logic, and two such buffers took lane 2's s_tready below zero setup slack; the nets from
# the ports through their port buffers are therefore kept from repair.
set inputs [all_inputs -no_clocks]
set port_hold [hold_at_pins 8 eco_hold_pin {D SI} -from $inputs -slack_max 5]
puts "eco: $port_hold hold buffers on pins behind input ports"

# Sign-off read hold at a dictionary macro's chip enable 12.5 ps worse than this stage's
# estimate (-6.8 ps at FF against +5.7 ps), since the macro gates clock the macros about
# 130 ps after the lane registers at FF. Macro inputs with setup to spare keep 20 ps.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39"] -filter "direction == input"]
set macro_hold [hold_at_pins 4 eco_hold_macro {} -to $macro_pins -slack_max 20]
puts "eco: $macro_hold hold buffers on macro inputs"
set guarded {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [[$port getNet] getSigType] eq "CLOCK"} continue
    set net [$port getNet]
    lappend guarded $net
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match BUF* [[$cell getMaster] getName]] && [[$cell findITerm Y] getNet] ne "NULL"} {
            lappend guarded [[$cell findITerm Y] getNet]
        }
    }
}
foreach net $guarded {
    $net setDoNotTouch 1
}

# hold buffers keep 30 ps of estimated setup slack: on the west port inputs the routed
# wires took up to 36 ps more than the estimate that let them in. Hold is repaired before
# routing with its margins, so a small one serves here; with 20 ps an earlier run added 179
# buffers and its detailed route did not converge, and with 5 ps sign-off read +3.1 ps at
# FF against the release's floor of +5 ps.
repair_timing_helper -hold -setup_margin 30 -hold_margin 8
foreach net $guarded {
    $net setDoNotTouch 0
}

# only new and resized cells move in legalization: the others are locked around it, so that
# the router lays anew only the nets that the repair changed
set locked {}
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend moving $name
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# A new cell that abuts an old one can leave the old one's pin with no access point for the
# router (DRT-1231), so new and resized cells keep a site free on each side. This did not
# clear the one D pin on which the ECO has stopped so far.
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place during legalization"
check_placement -verbose

# every net whose pins changed, moved or were resized loses its wires and is routed again
lassign [snapshot] nets_after cells_after
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}

# the nets of every new, moved or resized cell are routed again, and those of every cell that
# borders one too, since the router can find no access to an unchanged pin beside it (DRT-1231);
# the search box of a changed cell holds the cell itself
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [list [expr {[$box xMin] / 2000}] [expr {[$box yMin] / 2000}]] $inst
}
proc bordering_nets {block bins insts} {
    set nets {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - 1000}]
        set x1 [expr {[$box xMax] + 1000}]
        set y0 [expr {[$box yMin] - 300}]
        set y1 [expr {[$box yMax] + 300}]
        for {set column [expr {$x0 / 2000 - 1}]} {$column <= $x1 / 2000} {incr column} {
            for {set row [expr {$y0 / 2000 - 1}]} {$row <= $y1 / 2000} {incr row} {
                if {![dict exists $bins [list $column $row]]} continue
                foreach other [dict get $bins [list $column $row]] {
                    set near [$other getBBox]
                    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            lappend nets [$net getName]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $nets]
}
proc destroy_wires {block names} {
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

set changed {}
dict for {name cell} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
    lappend changed [$block findInst $name]
}
if {![llength $touched] && ![llength $changed]} {
    # nothing to route again: the routed database stands as it is
    global_route -end_incremental
    puts "eco: the repair changed nothing"
    filler_placement $::env(FILL_CELLS)
    check_placement
    source $::env(DESIGN_FLOW_DIR)/supplies.tcl
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
    file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
    return
}
set bordering [bordering_nets $block $bins $changed]
puts "eco: [llength $bordering] nets of changed and bordering cells join the touched nets"
set touched [lsort -unique [concat $touched $bordering]]
set destroyed [destroy_wires $block $touched]
puts "eco: [llength $touched] nets touched, $destroyed of them lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
source $::env(DESIGN_FLOW_DIR)/cut_keepouts.tcl
cell_cut_keepouts

# A pin that the router finds without access point (DRT-1231) can belong to a net that was not
# touched: the nets of its cell and of the cells beside it lose their wires too and routing
# starts again. After three such rounds every signal wire is laid again along the kept guides.
set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1]
set route_log $::env(LOG_DIR)/5_4_eco_route.log
for {set round 1} {[catch {tee -file $route_log $route_command} message]} {incr round} {
    if {![string match *DRT-1231* $message] || $round > 4} {
        error "eco: detailed routing stopped in round $round: $message"
    }
    set log [open $route_log]
    set text [read $log]
    close $log
    if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> pin_owner]} {
        error "eco: DRT-1231 without a pin name in $route_log"
    }
    set owner [$block findInst $pin_owner]
    if {$owner eq "NULL"} {
        set owner [$block findInst [string map {\\ {}} $pin_owner]]
    }
    if {$owner eq "NULL"} {
        error "eco: no cell $pin_owner for the pin without access"
    }
    if {$round < 4} {
        set nets [bordering_nets $block $bins [list $owner]]
        set destroyed [destroy_wires $block $nets]
        puts "eco: round $round stopped on a pin of [$owner getName] without access, $destroyed nets around it lose their wires"
    } else {
        set destroyed 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        puts "eco: round $round stopped on a pin of [$owner getName] without access, all $destroyed signal nets lose their wires"
    }
}

# router markers left after the last iteration: every signal wire is laid again along the
# guides, once. The last run ended its partial route with 241 markers in the channels.
proc markers {} {
    set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
set left [markers]
if {$left} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "eco: $left router markers left, all $destroyed signal nets lose their wires"
    tee -file $route_log -append $route_command
    set left [markers]
    if {$left} {
        error "eco: $left router markers left after routing every net again"
    }
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(DESIGN_FLOW_DIR)/supplies.tcl

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
