# clock arrivals, port register spread and the worst paths of a handan_trm database after the
# tree, for its run record: REPORT_ODB=... REPORT_SETTINGS=... REPORT_OUT=... [REPORT_SPEF=...]
# [REPORT_CORNERS="slow fast"] openroad -no_init -exit scripts/tree_report.tcl
# with several corners loaded a pin's arrival is the latest of them, so the spread of one
# corner needs a session of its own (REPORT_CORNERS=fast, or typical)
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

set corners {slow fast}
if {[info exists ::env(REPORT_CORNERS)]} { set corners $::env(REPORT_CORNERS) }
define_corners {*}$corners
foreach corner $corners {
    if {$corner eq "typical"} {
        set libs [string map {_SS_ _TT_} [dict get $settings SLOW_LIB_FILES]]
    } else {
        set libs [dict get $settings [string toupper $corner]_LIB_FILES]
    }
    foreach lib $libs {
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
    foreach corner $corners {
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
note "functional mode, propagated clocks, parasitics $parasitics, corners $corners"
foreach scene $corners {
    note "$scene setup WNS [sta::format_time [sta::worst_slack_scene $scene max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] ps"
    note "$scene hold WNS [sta::format_time [sta::worst_slack_scene $scene min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1] ps"
}
set first [lindex $corners 0]
report_checks -path_delay max -scenes $first -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out/setup_$first.txt
report_checks -path_delay min -scenes $corners -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out/hold.txt

# clock arrival by group of clock pins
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
note "clock arrival, ps: group, pins, least, mean, most"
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
    set path [lindex [find_timing_paths -to $address -path_delay max -scenes $first] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_property [get_pins -of_objects $cell -filter "name == clk"] arrival_max_rise]
    note [format "T stage %s: slack %.1f ps from %s, macro clock at %.1f ps" [get_full_name $cell] $slack $start $clock]
    report_checks -to $address -path_delay max -scenes $first -format full_clock_expanded -digits 1 >> $out/t_stage.txt
}

# port registers: the capturing registers of paths from inputs and the launching registers of
# paths to outputs, by clock; paths under set_max_delay (crossings, scan_en in the flow's
# mode) have no port budget and are left out
set port_clock_pins [dict create]
set inputs [all_inputs -no_clocks]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || ![$end is_check]} continue
    set clock [get_property $end endpoint_clock]
    if {$clock eq ""} continue
    dict set port_clock_pins [get_name $clock] [get_full_name [get_property $end endpoint_clock_pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![get_property $pin is_register_clock]} continue
    foreach clock [get_property $pin clocks] {
        dict set port_clock_pins [get_name $clock] [get_full_name $pin] 1
    }
}

# behind an inverted clock the rising arrival counts from the falling source edge, so the
# earlier of the two edges is the pin's latency
proc pin_latency {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# sign-off holds port registers to the mean of every register of their clock, macros and
# clock gates aside; these are late arrivals, and sign-off read early ones about 5% sooner
set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period}]
note [format "port registers, late clock arrival against the mean of every register of the clock (sign-off limit %.1f ps for clk):" $limit]
foreach clock [lsort [dict keys $port_clock_pins]] {
    set arrivals {}
    foreach name [dict keys [dict get $port_clock_pins $clock]] {
        lappend arrivals [list $name [pin_latency [get_pins $name]]]
    }
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "lib_pin_name == CLK"] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + [pin_latency $pin]}]
        incr count
    }
    set mean [expr {$total / $count}]
    set spread {}
    foreach entry $arrivals {
        lassign $entry name arrival
        lappend spread [list $name $arrival [expr {abs($arrival - $mean)}]]
    }
    set spread [lsort -real -decreasing -index 2 $spread]
    set offsets [lmap entry $arrivals { expr {[lindex $entry 1] - $mean} }]
    set port_mean [expr {$mean + [tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    note [format "  %-9s %5d registers, mean of %d registers %.1f ps, port register mean %.1f ps, port registers %+.1f to %+.1f ps from the former" \
        $clock [llength $spread] $count $mean $port_mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    foreach entry [lrange $spread 0 4] {
        lassign $entry name arrival
        note [format "    %-60s %7.1f ps (%+.1f)" $name $arrival [expr {$arrival - $mean}]]
    }
}

# clock pin slew and the slew at the scan enables
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
note [format "clock pin slew at most %.1f ps, at %s" $worst_slew $worst_pin]

set worst_slew 0.0
set worst_pin ""
set enables [get_pins -quiet -of_objects [get_cells * -filter "ref_name =~ SDF* || ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
foreach pin $enables {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
note [format "scan enable slew at most %.1f ps, at %s" $worst_slew $worst_pin]
close $summary
