# figures of a placed handan_trm for its run record: slow-corner setup in the functional
# mode, each lane's port paths, the T stage, congestion over the macro row, cells and Vt
# usage: REPORT_ODB=... REPORT_SETTINGS=... REPORT_OUT=... openroad -no_init -exit scripts/place_report.tcl
foreach key {REPORT_ODB REPORT_SETTINGS REPORT_OUT DESIGN_FLOW_DIR LANES} {
    if {![info exists ::env($key)]} {
        puts "place_report: $key is not set"
        exit 2
    }
}
set out $::env(REPORT_OUT)
file mkdir $out

set settings [dict create]
set handle [open $::env(REPORT_SETTINGS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\w+): ?(.*)$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $settings [string toupper $corner]_LIB_FILES] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(REPORT_ODB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(DESIGN_FLOW_DIR)/layer_rc.tcl

# functional mode, ideal clocks: the tree is not built yet
set ::env(SIGNOFF_MODE) func
set ::env(CONSTRAINTS_DIR) [file normalize constraints]
read_sdc constraints/handan_trm.sdc
estimate_parasitics -placement

set summary [open $out/summary.txt w]
proc note {text} {
    upvar 1 summary summary
    puts $summary $text
    puts $text
}

# setup and hold at each corner
proc picoseconds {seconds} {
    return [sta::format_time $seconds 1]
}
foreach scene {slow fast} {
    note "$scene setup WNS [picoseconds [sta::worst_slack_scene $scene max]] ps, TNS [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] ps"
    note "$scene hold WNS [picoseconds [sta::worst_slack_scene $scene min]] ps, before hold repair"
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out/setup_slow.txt

# each lane's stream ports: to TREADY and to the input register
set block [ord::get_db_block]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set inputs [list "s_axis_tvalid\[$lane\]" "s_axis_tlast\[$lane\]"]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} { lappend inputs "s_axis_tdata\[$bit\]" }
    for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} { lappend inputs "s_axis_tkeep\[$bit\]" }
    set ports [get_ports $inputs]
    set ready {}
    set register {}
    foreach cell [get_cells -quiet *u_front.*] {
        set name [get_full_name $cell]
        if {![regexp "^gen_lane\\\\?\\\[$lane\\\\?\\\]" $name]} continue
        set data [get_pins -of_objects $cell -filter "name == D"]
        if {[string match *u_front.s_tready* $name]} { lappend ready $data }
        if {[string match *u_front.beat_data* $name]} { lappend register $data }
    }
    foreach {label ends} [list tready $ready input_register $register] {
        if {![llength $ends]} {
            note "lane $lane $label: no endpoint found"
            continue
        }
        set path [find_timing_paths -from $ports -to $ends -path_delay max -scenes slow]
        set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
        set start [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] startpoint]] : ""}]
        note "lane $lane port to $label: slack $slack ps from $start"
        report_checks -from $ports -to $ends -path_delay max -scenes slow -fields {cap fanout} -digits 1 \
            >> $out/lane_ports.txt
    }
}

# T stage: into the dictionary address; before the tree the macro's clock arrives ideally,
# and the report shows the clock network delay on both sides of the path
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set address {}
    foreach cell [get_cells -quiet *u_dictionary_ram.u_macro] {
        if {![regexp "^gen_lane\\\[$lane\\\]" [get_full_name $cell]]} continue
        set address [get_pins -of_objects $cell -filter "name =~ addr_in*"]
    }
    if {![llength $address]} {
        note "lane $lane T stage: no dictionary macro"
        continue
    }
    set path [lindex [find_timing_paths -to $address -path_delay max -scenes slow] 0]
    note "lane $lane T stage: slack [format %.1f [get_property $path slack]] ps from [get_full_name [get_property $path startpoint]]"
    report_checks -to $address -path_delay max -scenes slow -format full_clock_expanded -digits 1 \
        >> $out/t_stage.txt
}

# cells and threshold voltages, taps and fill aside
set counts [dict create R 0 L 0 SL 0]
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr placed
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
note "placed cells $placed (taps and fill aside): RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $placed}]]% SLVT)"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note "utilization [format %.1f [expr {100.0 * $used / $core_area}]]% ([format %.0f $used] um2 of cells, taps and macros in a [format %.0f $core_area] um2 core)"

# congestion over the macro row: M6 is the only horizontal layer above the macros, so
# the routes that cross each lane boundary are counted against its free tracks
set ::env(MIN_ROUTING_LAYER) [dict get $settings MIN_ROUTING_LAYER]
set ::env(MAX_ROUTING_LAYER) [dict get $settings MAX_ROUTING_LAYER]
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
lassign $plan(row) row_low row_high
set m6 [[ord::get_db_tech] findLayer M6]
set tracks [expr {int(($row_high - $row_low) / 0.064)}]
for {set lane 1} {$lane < $::env(LANES)} {incr lane} {
    set boundary [expr {round([lindex $plan(slice,$lane) 0] * $dbu)}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$guide getLayer] eq $m6 && [$box xMin] < $boundary && [$box xMax] > $boundary &&
                [$box yMax] > $row_low * $dbu && [$box yMin] < $row_high * $dbu} {
                incr crossing
                break
            }
        }
    }
    note "lanes [expr {$lane - 1}] and $lane: $crossing nets cross on M6 over the macro row, of about $tracks tracks"
}
# the router writes its congestion report only where gcells overflow
set overflowing 0
if {[file exists $out/congestion.rpt]} {
    set overflowing [llength [regexp -all -inline {violation type} [exec cat $out/congestion.rpt]]]
}
note "global route: $overflowing overflowing gcells"
close $summary
