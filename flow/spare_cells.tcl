source $::env(DESIGN_FLOW_DIR)/scan_clock.tcl
array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# group sites: four down each lane channel, one below each channel in the south band, six
# down each of the west and east bands and two rows of eight across the north band
lassign $plan(core) core_x0 core_y0 core_x1 core_y1
lassign $plan(row) row_bottom row_top
lassign $plan(halo) halo_x halo_y
set west_edge [lindex $plan(slice,0) 0]
set east_edge [lindex $plan(slice,[expr {$plan(lanes) - 1}]) 1]
set sites {}
for {set lane 0} {$lane < $plan(lanes)} {incr lane} {
    lassign $plan(channel,$lane) left right
    set x [expr {($left + $right) / 2.0}]
    for {set index 0} {$index < 4} {incr index} {
        lappend sites [list lane_$lane $x [expr {$row_bottom + ($index + 0.5) * ($row_top - $row_bottom) / 4}]]
    }
    lappend sites [list south $x [expr {($core_y0 + $row_bottom - $halo_y) / 2}]]
}
for {set index 0} {$index < 6} {incr index} {
    set y [expr {$core_y0 + ($index + 0.5) * ($core_y1 - $core_y0) / 6}]
    lappend sites [list west [expr {($core_x0 + $west_edge - $halo_x) / 2}] $y]
    lappend sites [list east [expr {($east_edge + $halo_x + $core_x1) / 2}] $y]
}
for {set row 0} {$row < 2} {incr row} {
    set y [expr {$row_top + $halo_y + ($row + 0.5) * ($core_y1 - $row_top - $halo_y) / 2}]
    for {set index 0} {$index < 8} {incr index} {
        lappend sites [list north [expr {$west_edge + ($index + 0.5) * ($east_edge - $west_edge) / 8}] $y]
    }
}

proc region_of {x y} {
    upvar 1 west_edge west_edge east_edge east_edge row_bottom row_bottom row_top row_top plan plan
    if {$x < $west_edge} { return west }
    if {$x >= $east_edge} { return east }
    if {$y >= $row_top} { return north }
    if {$y < $row_bottom} { return south }
    for {set lane 0} {$lane < $plan(lanes)} {incr lane} {
        if {$x < [lindex $plan(slice,$lane) 1]} { return lane_$lane }
    }
    return east
}

# design area, and the places of the scan cells on clk by region, before any spare exists
set design_area 0.0
set scan_places [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match SDFH* [$master getName]] && [clock_root $inst] eq "clk"} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend scan_places [region_of $x $y] [list $x $y]
    }
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$clock_net eq "NULL" || $scan_enable_net in {"" NULL}} {
    error "spare_cells: no clk net or no scan_en port buffer to hang the spare flip-flops on"
}

# Every group has a tie cell for its inputs. A spare flip-flop must stand among the scan
# cells of its region, or a chain can't reach it within the 50 um hop limit, and a lonely
# spare also changes which design registers the stitch moves and where chain 0 starts (a
# spare in the south band kept u_config_hub.restart from being moved, and it missed setup by
# 98 ps after the tree). So a group whose site lies within 20 um of a scan cell of its own
# region moves beside that cell and takes a flip-flop. Only cells on clk count, since one on
# ring_clk would take two more lockup latches. The south and east bands hold no scan cell, so
# their groups are gates alone.
set gates {
    nand NAND2x1_ASAP7_75t_R 3
    nor NOR2x1_ASAP7_75t_R 3
    inverter INVx2_ASAP7_75t_R 2
    buffer BUFx2_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 1
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set flop_reach 20.0
set row_width 3.0

set manifest [open $::env(OBJECTS_DIR)/spare_cells.txt w]
set groups [dict create]
set spare_area 0.0
set flops 0
foreach site $sites {
    lassign $site region site_x site_y
    if {![dict exists $groups $region]} {
        dict set groups $region 0
    }
    set group [dict get $groups $region]
    dict incr groups $region
    set prefix spare_${region}_$group

    set nearest Inf
    if {[dict exists $scan_places $region]} {
        foreach place [dict get $scan_places $region] {
            lassign $place x y
            set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set scan_x $x
                set scan_y $y
            }
        }
    }
    set cells {}
    if {$nearest <= $flop_reach} {
        lappend cells flop_0 $flop_master
        set side [expr {$site_x >= $scan_x ? 1 : -1}]
        set site_x [expr {$scan_x + $side * (1.0 + $row_width / 2)}]
        set site_y $scan_y
    }
    foreach {kind name count} $gates {
        set master [$db findMaster $name]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells ${kind}_$index $master
        }
    }
    lappend cells tie_0 $tie_master

    # cells side by side in rows of 3 um centred on the site, which fits the east band too
    set x0 [expr {round(($site_x - $row_width / 2) * $dbu)}]
    set x $x0
    set y [expr {round($site_y * $dbu)}]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set created {}
    foreach {label master} $cells {
        if {$x + [$master getWidth] > $x0 + $row_width * $dbu} {
            set x $x0
            incr y [$master getHeight]
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$label]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend created $inst
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts $manifest "[$inst getName] [$master getName] $region $group"

        if {$master eq $tie_master} {
            [$inst findITerm L] connect $tie_net
        } elseif {$master eq $flop_master} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable_net
            incr flops
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
    }

    # The flip-flop stays free: the tree builder must move its clock pin to a leaf
    # (ODB-0370 on a do-not-touch cell), and the stitch connects SI and QN.
    foreach inst $created {
        if {[$inst getMaster] ne $flop_master} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
}
close $manifest

puts "spare_cells: groups by region: $groups"
puts [format "spare_cells: %d groups, %d with a flip-flop, %.1f um2 of spare cells, %.2f%% of the design's %.1f um2" \
    [llength $sites] $flops $spare_area [expr {100.0 * $spare_area / $design_area}] $design_area]
