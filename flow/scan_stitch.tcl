# chains are stitched in placement order once the cells have their global places
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set work $::env(OBJECTS_DIR)/scan
file mkdir $work
source $::env(DESIGN_FLOW_DIR)/scan_clock.tcl

# scan cells with their places, domains and whether a register clock gate drives them
set cells [open $work/cells.txt w]
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set domain [clock_root $inst]
    if {$domain ni {clk ring_clk}} {
        error "scan_stitch: $name is clocked from $domain, neither clk nor ring_clk"
    }
    set clock [driver_of [[$inst findITerm CLK] getNet]]
    set kind free
    if {$clock ne "NULL" && [string match ICG* [[[$clock getInst] getMaster] getName]] \
            && ![string match *u_lane.u_clock_gate.u_cell [[$clock getInst] getName]]} {
        set kind gated
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $cells "$name $x $y $domain $kind"
    incr count
}
close $cells

# scan port places, from the floorplan
set ports [open $work/ports.txt w]
for {set index 0} {$index < $chains} {incr index} {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
            error "scan_stitch: $name has no place"
        }
        set box [[lindex [$port getBPins] 0] getBBox]
        puts $ports "$name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
    }
}
close $ports

exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/scan_order.py $work/cells.txt $chains $work/chains.txt \
    --ports $work/ports.txt --lanes $::env(LANES) --moves $work/moves.txt >@ stdout
set handle [open $work/moves.txt]
while {[gets $handle line] >= 0} {
    regexp {^(\S+) (\S+) (\S+)$} $line -> name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan_stitch: no scan cell $name to move"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
}
close $handle
set order {}
set handle [open $work/chains.txt]
while {[gets $handle line] >= 0} {
    regexp {^(\d+) (\S+)$} $line -> chain name
    dict lappend order $chain $name
}
close $handle

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
set port_buffers 0
dict for {index names} $order {
    # scan input, behind its port buffer. The placer buffers ports before the stitch, while
    # the scan inputs still have no load, so the buffer is added here beside the port.
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    set loads [$net getITerms]
    set buffer NULL
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
    } elseif {[llength $loads] == 0} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_buffered_$index]
        set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    if {$buffer eq "NULL"} {
        error "scan_stitch: scan_in\[$index\] already drives [llength $loads] pins"
    }
    set net [[$buffer findITerm Y] getNet]

    set previous ""
    foreach name $names {
        set inst [$block findInst $name]
        if {$previous ne "" && [clock_root $previous] ne [clock_root $inst]} {
            # the lockup latch opens on the low phase of the launching clock and so
            # holds the bit for half a cycle at the change of domain
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_$latches]
            set from [$previous getBBox]
            set to [$inst getBBox]
            $latch setLocation [expr {([$from xMin] + [$to xMin]) / 2}] [expr {([$from yMin] + [$to yMin]) / 2}]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block scan_lockup_${index}_${latches}_q]
            [$latch findITerm Q] connect $net
            incr latches
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${name}_scan_q]
            [$inst findITerm QN] connect $net
        }
        set previous $inst
    }

    # scan output: the RTL ties it low, so the tie cell gives way to the last QN
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tie_net $port_net
    set driver [driver_of $tie_net]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tie_net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $tie_net]
    }
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "scan_stitch: scan_out\[$index\] is not tied low"
    }
    set tie [$driver getInst]
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] != 2} {
        error "scan_stitch: the tie cell of scan_out\[$index\] drives more than the port"
    }
    foreach iterm [$tie_net getITerms] {
        if {[$iterm getInst] ne $tie} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    # A port that the tie drove straight gets a buffer of its own beside it, as each scan
    # input has. With the chain ends now next to their ports, nothing else buffered
    # scan_out[0], [2] and [11], and their last cells met the ports directly.
    foreach bterm [$tie_net getBTerms] {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
        set buffered [odb::dbNet_create $block scan_out_buffered_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        $bterm connect $buffered
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    odb::dbInst_destroy $tie
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

source $::env(DESIGN_FLOW_DIR)/supplies.tcl
puts "scan_stitch: $count scan cells in $chains chains, $latches lockup latches, $port_buffers scan port buffers"
