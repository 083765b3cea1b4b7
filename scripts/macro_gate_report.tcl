# macro clock arrivals, macro clock gate enables and the paths at the macros of a handan_trm
# database after the tree, in one mode: REPORT_ODB=... REPORT_SETTINGS=... REPORT_OUT=...
# SIGNOFF_MODE=func openroad -no_init -exit scripts/macro_gate_report.tcl
# setup is read at the slow corner and hold at the fast one; a pin's arrival is the latest
# of the two corners, which is the slow one
foreach key {REPORT_ODB REPORT_SETTINGS REPORT_OUT DESIGN_FLOW_DIR FLOW_HOME SIGNOFF_MODE} {
    if {![info exists ::env($key)]} {
        puts "macro_gate_report: $key is not set"
        exit 2
    }
}
set mode $::env(SIGNOFF_MODE)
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

set ::env(CONSTRAINTS_DIR) [file normalize constraints]
set ::clock_tree_built 1
read_sdc constraints/handan_trm.sdc
estimate_parasitics -placement

set summary [open $out/summary_$mode.txt w]
proc note {text} {
    upvar 1 summary summary
    puts $summary $text
    puts $text
}

# the worst path of a query, as its slack and its end pins; a path is read out before any
# other query, which would free it. Each path group gives its own worst path.
proc worst {args} {
    set found [list "" "" ""]
    foreach path [find_timing_paths {*}$args] {
        set slack [get_property $path slack]
        if {[lindex $found 0] eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_property $path startpoint] [get_property $path endpoint]]
        }
    }
    return $found
}

# an unclocked pin (a gate shut by case analysis) has no arrival
proc show {value} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} { return "none" }
    return [format "%.1f" $value]
}

# the clock gate behind a macro clock pin, through the buffers after it
proc gate_of {pin} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} { return "" }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} { return $cell }
        if {![string match BUF* $master]} { return "" }
        set pin [get_pins -of_objects $cell -filter "name == A"]
    }
    return ""
}

note "mode $mode, propagated clocks, parasitics estimated from placement, [file tail $::env(REPORT_ODB)]"
note "setup at slow: WNS [sta::format_time [sta::worst_slack_scene slow max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_scene_cmd slow max] 1] ps"
note "hold at fast: WNS [sta::format_time [sta::worst_slack_scene fast min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_scene_cmd fast min] 1] ps"
note "hold at slow: WNS [sta::format_time [sta::worst_slack_scene slow min] 1] ps"
lassign [worst -path_delay max -scenes slow] slack start end
note "worst setup path at slow: [show $slack] ps, [get_full_name $start] to [get_full_name $end]"
lassign [worst -path_delay min -scenes fast] slack start end
note "worst hold path at fast: [show $slack] ps, [get_full_name $start] to [get_full_name $end]"

# mean clock arrival of each lane's clocked flip-flops
set lane_arrivals [dict create]
foreach cell [get_cells -quiet gen_lane*] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    if {![regexp {^gen_lane\\?\[(\d+)\\?\]} [get_full_name $cell] -> lane]} continue
    set arrival [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
    if {[show $arrival] eq "none"} continue
    dict lappend lane_arrivals $lane $arrival
}
set lane_mean [dict create]
foreach lane [lsort -integer [dict keys $lane_arrivals]] {
    set values [dict get $lane_arrivals $lane]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    dict set lane_mean $lane [expr {$total / [llength $values]}]
}

# macros by lane
set macros [dict create]
foreach cell [get_cells -quiet *u_macro] {
    if {![regexp {fakeram} [get_property $cell ref_name]]} continue
    if {![regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_(dictionary|transition)_ram} [get_full_name $cell] -> lane table]} continue
    dict set macros $lane $table $cell
}

# each macro: its gate's enable setup, its clock against its lane's mean, hold at its inputs
note "macro, gate enable setup slack at slow, gate clock, macro clock, lane flip-flop mean, macro clock - mean, macro clock slew, hold at its inputs at fast (ps)"
set gates 0
set worst_enable ""
set worst_hold ""
foreach lane [lsort -integer [dict keys $macros]] {
    foreach table {dictionary transition} {
        set cell [dict get $macros $lane $table]
        set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
        set arrival [get_property $clock_pin arrival_max_rise]
        set slew [expr {max([get_property $clock_pin slew_max_rise], [get_property $clock_pin slew_max_fall])}]

        set enable_slack ""
        set gate_arrival ""
        set gate [gate_of $clock_pin]
        if {$gate ne ""} {
            incr gates
            set enable [get_pins -of_objects $gate -filter "name == ENA"]
            set gate_arrival [get_property [get_pins -of_objects $gate -filter "name == CLK"] arrival_max_rise]
            lassign [worst -to $enable -path_delay max -scenes slow] enable_slack
            if {$enable_slack ne "" && ($worst_enable eq "" || $enable_slack < $worst_enable)} {
                set worst_enable $enable_slack
                set worst_enable_pin $enable
            }
        }

        set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
        lassign [worst -to $inputs -path_delay min -scenes fast] hold_slack hold_start hold_end
        if {$hold_slack ne "" && ($worst_hold eq "" || $hold_slack < $worst_hold)} {
            set worst_hold $hold_slack
            set worst_hold_at "[get_full_name $hold_end] from [get_full_name $hold_start]"
        }

        set mean [dict get $lane_mean $lane]
        set offset none
        if {[show $arrival] ne "none"} {
            set offset [format "%+.1f" [expr {$arrival - $mean}]]
        }
        note [format "  %-48s %7s %7s %7s %7.1f %7s %7.1f %7s" [get_full_name $cell] [show $enable_slack] \
            [show $gate_arrival] [show $arrival] $mean $offset $slew [show $hold_slack]]
    }
}
if {$worst_enable ne ""} {
    note "worst gate enable setup slack at slow: [show $worst_enable] ps at [get_full_name $worst_enable_pin]"
    report_checks -to $worst_enable_pin -path_delay max -scenes slow -format full_clock_expanded -digits 1 \
        > $out/enable_$mode.txt
} elseif {$gates} {
    note "worst gate enable setup slack at slow: no path to the $gates macro clock gates"
} else {
    note "worst gate enable setup slack at slow: no macro clock gate"
}
if {$worst_hold ne ""} {
    note "worst hold at the macro inputs at fast: [show $worst_hold] ps at $worst_hold_at"
} else {
    note "worst hold at the macro inputs at fast: no path"
}

# T stage into each dictionary, A stage from it into the transition macro, B stage after that
set worst_stage [dict create]
foreach lane [lsort -integer [dict keys $macros]] {
    set dictionary [dict get $macros $lane dictionary]
    set transition [dict get $macros $lane transition]
    set dictionary_address [get_pins -of_objects $dictionary -filter "name =~ addr_in*"]
    set transition_address [get_pins -of_objects $transition -filter "name =~ addr_in*"]
    set t_stage [worst -to $dictionary_address -path_delay max -scenes slow]
    set a_stage [worst -from [get_pins -of_objects $dictionary -filter "name == clk"] -to $transition_address \
        -path_delay max -scenes slow]
    set b_stage [worst -from [get_pins -of_objects $transition -filter "name == clk"] -path_delay max -scenes slow]
    set line "lane $lane:"
    foreach stage {T A B} path [list $t_stage $a_stage $b_stage] {
        lassign $path slack start end
        if {$slack eq ""} {
            append line " $stage none"
            continue
        }
        append line [format " %s %.1f" $stage $slack]
        if {![dict exists $worst_stage $stage] || $slack < [lindex [dict get $worst_stage $stage] 0]} {
            dict set worst_stage $stage $path
        }
    }
    note "$line (ps)"
}
foreach stage {T A B} {
    if {![dict exists $worst_stage $stage]} {
        note "worst $stage stage: no path"
        continue
    }
    lassign [dict get $worst_stage $stage] slack start end
    note "worst $stage stage: [show $slack] ps, [get_full_name $start] to [get_full_name $end]"
    report_checks -from $start -to $end -path_delay max -scenes slow -format full_clock_expanded -digits 1 \
        > $out/[string tolower $stage]_stage_$mode.txt
}
close $summary
