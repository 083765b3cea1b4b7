array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# macro pins are on M4 along one long edge; each macro is raised to the nearest height at
# which its pins, after mirroring, sit on M4 tracks
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {![regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.(?:\w+\.)*u_(dictionary|transition)_ram\.u_macro$} $name -> lane table]} {
        error "macros: [$master getName] $name belongs to no lane table"
    }
    if {![info exists plan($table,$lane)]} {
        error "macros: $name is in lane $lane, but the plan has $plan(lanes) lanes"
    }
    lassign $plan($table,$lane) x y orientation

    set pin_box [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$orientation in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set low [expr {round($y * $dbu)}]
    set offset [expr {($low + $pin_y - $track_origin) % $track_step}]
    if {$offset != 0} {
        set low [expr {$low + $track_step - $offset}]
    }

    place_macro -macro_name $name -location [list $x [expr {double($low) / $dbu}]] \
        -orientation $orientation -exact
    incr placed
}

set expected [expr {2 * $plan(lanes)}]
if {$placed != $expected} {
    error "macros: placed $placed macros, the plan has $expected"
}
