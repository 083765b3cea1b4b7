# clock arrivals and the worst paths of a handan_trm database after the tree, for its run
# record: REPORT_ODB=... REPORT_SETTINGS=... REPORT_OUT=... [REPORT_SPEF=...] openroad -no_init -exit scripts/tree_report.tcl
foreach key {REPORT_ODB REPORT_SETTINGS REPORT_OUT DESIGN_FLOW_DIR} {
    if {![info exists ::env($key)]} {
        puts "tree_report: $key is not set"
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

set ::env(SIGNOFF_MODE) func
set ::env(CONSTRAINTS_DIR) [file normalize constraints]
set ::clock_tree_built 1
read_sdc constraints/handan_trm.sdc
if {[info exists ::env(REPORT_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set summary [open $out/summary.txt w]
proc note {text} {
    upvar 1 summary summary
    puts $summary $text
    puts $text
}
note "functional mode, propagated clocks, parasitics $parasitics"
foreach scene {slow fast} {
    note "$scene setup WNS [sta::format_time [sta::worst_slack_scene $scene max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] ps"
    note "$scene hold WNS [sta::format_time [sta::worst_slack_scene $scene min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1] ps"
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out/setup_slow.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out/hold.txt

# clock arrival at the slow corner, by group of clock pins
set groups [dict create]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[regexp {fakeram} $cell]} {
        set group [expr {[string match *dictionary* $name] ? "dictionary macros" : "transition macros"}]
        set pin [get_pins -of_objects $inst -filter "name == clk"]
    } elseif {[regexp {^(SDF|DFF|DLL|ICG)} $cell]} {
        set pin [get_pins -of_objects $inst -filter "name == CLK"]
        if {[regexp {^ICG} $cell]} {
            set group "clock gates"
        } elseif {[regexp {^gen_lane\\?\[\d\\?\]\.u_lane\.(u_\w+)} $name -> unit]} {
            set group "lane $unit"
        } elseif {[regexp {^gen_lane} $name]} {
            set group "lane, other"
        } elseif {[regexp {^(u_\w+)} $name -> unit]} {
            set group $unit
        } else {
            set group other
        }
    } else {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict lappend groups $group $arrival
}
note "clock arrival at the slow corner, ps: group, pins, least, mean, most"
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    note [format "  %-26s %5d %7.1f %7.1f %7.1f" $group [llength $values] [lindex $values 0] \
        [expr {$total / [llength $values]}] [lindex $values end]]
}

# T stage of each lane, with the dictionary macro's clock
foreach cell [get_cells -quiet *u_dictionary_ram.u_macro] {
    set address [get_pins -of_objects $cell -filter "name =~ addr_in*"]
    # a path is read out before any other query, which would free it
    set path [lindex [find_timing_paths -to $address -path_delay max -scenes slow] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_property [get_pins -of_objects $cell -filter "name == clk"] arrival_max_rise]
    note [format "T stage %s: slack %.1f ps from %s, macro clock at %.1f ps" [get_full_name $cell] $slack $start $clock]
    report_checks -to $address -path_delay max -scenes slow -format full_clock_expanded -digits 1 >> $out/t_stage.txt
}
close $summary
