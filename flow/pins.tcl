array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
set lanes $plan(lanes)
lassign $plan(die) die_x0 die_y0 die_x1 die_y1
lassign $plan(core) core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc on_track {layer axis value} {
    upvar 1 block block tech tech dbu dbu
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

proc bits {name width first} {
    set names {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc spread {names layer edge low high} {
    upvar 1 block block tech tech dbu dbu
    upvar 1 die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        set along [expr {$high - ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list $die_x0 [on_track $layer y $along]] }
            east  { set location [list $die_x1 [on_track $layer y $along]] }
            north { set location [list [on_track $layer x $along] $die_y1] }
            south { set location [list [on_track $layer x $along] $die_y0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# west: streams, one slot of the edge per lane; the far lanes sit at the north end,
# where their input paths run over the north band and reach the dictionary address pins
set slot [expr {($core_y1 - $core_y0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set high [expr {$core_y0 + ($lane + 1) * $slot}]
    set names [concat [bits s_axis_tvalid 1 $lane] [bits s_axis_tready 1 $lane] \
        [bits s_axis_tlast 1 $lane] [bits s_axis_tkeep 8 [expr {8 * $lane}]] \
        [bits s_axis_tdata 64 [expr {64 * $lane}]] [bits s_axis_tuser 16 [expr {16 * $lane}]]]
    spread $names M4 west [expr {$high - $slot}] $high
}

# east: verdicts, lane 0 at the north end, since its verdict crosses the most slices
for {set lane 0} {$lane < $lanes} {incr lane} {
    set high [expr {$core_y1 - $lane * $slot}]
    set names [concat [bits verdict_valid 1 $lane] [bits verdict_match 1 $lane] \
        [bits verdict_rule 11 [expr {11 * $lane}]] [bits verdict_tag 16 [expr {16 * $lane}]]]
    spread $names M4 east [expr {$high - $slot}] $high
}

# north and south pins lie on M5 between the mesh straps, two to a mesh pitch
lassign $plan(mesh,M5) mesh_width mesh_spacing mesh_pitch mesh_offset
proc between_straps {count center} {
    upvar 1 core_x0 core_x0 mesh_pitch mesh_pitch mesh_offset mesh_offset
    set first [expr {int(($center - $core_x0) / $mesh_pitch) - $count / 4 - 1}]
    set places {}
    for {set strap $first} {[llength $places] < $count} {incr strap} {
        set base [expr {$core_x0 + $mesh_offset + $strap * $mesh_pitch}]
        lappend places [expr {$base + $mesh_pitch / 3.0}] [expr {$base + 2.0 * $mesh_pitch / 3.0}]
    }
    return [lrange $places 0 [expr {$count - 1}]]
}
proc line_up {names layer edge places} {
    upvar 1 block block tech tech dbu dbu die_y0 die_y0 die_y1 die_y1
    foreach name $names x $places {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        set y [expr {$edge eq "north" ? $die_y1 : $die_y0}]
        place_pin -pin_name $name -layer $layer -location [list [on_track $layer x $x] $y] -force_to_die_boundary
    }
}

# north: the ring over the west half of the band, the TAP over the east half
set width [expr {$die_x1 - $die_x0}]
set ring_names [concat ring_clk ring_rst_n ring_in_valid ring_in_first [bits ring_in_data 8 0] \
    ring_in_ready ring_out_ready ring_out_valid ring_out_first [bits ring_out_data 8 0]]
line_up $ring_names M5 north [between_straps [llength $ring_names] [expr {0.40 * $width}]]
set tap_names {tck trst_n tms tdi tdo tdo_en}
line_up $tap_names M5 north [between_straps [llength $tap_names] [expr {0.62 * $width}]]

# south: clock and reset at the middle
line_up {rst_n clk scan_en} M5 south [between_straps 3 [expr {0.50 * $width}]]

# Scan ports under the channels: a lane's chains split its channel by x and start and end
# at the foot of their part, so each chain's scan_in and scan_out take the two places
# between the straps under the middle of that part. The places come from the floorplan
# alone, because the chains are stitched again after every global placement.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0 || $chains % $lanes != 0} {
    error "pins: $chains scan chains do not share out over $lanes lanes"
}
set per_lane [expr {$chains / $lanes}]
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign $plan(channel,[expr {$chain / $per_lane}]) channel_x0 channel_x1
    set middle [expr {$channel_x0 + ($chain % $per_lane + 0.5) * ($channel_x1 - $channel_x0) / $per_lane}]
    set base [expr {$core_x0 + $mesh_offset + floor(($middle - $core_x0 - $mesh_offset) / $mesh_pitch) * $mesh_pitch}]
    line_up [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south \
        [list [expr {$base + $mesh_pitch / 3.0}] [expr {$base + 2.0 * $mesh_pitch / 3.0}]]
}

# no two south pins overlap
set south {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] <= round($die_y0 * $dbu)} {
            lappend south [list [$box xMin] [$box xMax] [$bterm getName]]
        }
    }
}
set previous {}
foreach pin [lsort -integer -index 0 $south] {
    if {$previous ne "" && [lindex $pin 0] <= [lindex $previous 1]} {
        error "pins: [lindex $pin 2] overlaps [lindex $previous 2] on the south edge"
    }
    set previous $pin
}

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no place"
    }
}
