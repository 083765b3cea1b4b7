# Boundary figures of the loaded design at its one corner, in ps, as the timing models
# give them: setup and hold at each input for each capturing clock edge (the data delay
# from the port less the capture clock's latency, plus the library's check), the latest and
# the earliest clock to output at each output for each launching clock edge, and the
# clock-tree latency of each clock port.
proc write_boundary {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach pin [$clock sources] { lappend clock_ports [get_full_name $pin] }
    }

    set figures {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach transition {rise fall} {
            set path_ends [find_timing_paths -${transition}_from $port -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach path_end $path_ends {
                if {![$path_end is_check] && ![$path_end is_path_delay]} continue
                set edge [$path_end target_clk_edge]
                if {$edge eq "NULL"} continue
                set clock [get_full_name [lindex [[$edge clock] sources] 0]]
                set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
                set start [[$path_end path] start_path]
                set delay [expr {[$path_end data_arrival_time] - [$start arrival]}]
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                if {[$path_end min_max] eq "max"} {
                    set key [list setup $name $transition $clock $clock_edge]
                    set value [expr {$delay - $latency + $margin}]
                } else {
                    set key [list hold $name $transition $clock $clock_edge]
                    set value [expr {$latency - $delay + $margin}]
                }
                if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                    dict set figures $key $value
                }
            }
        }
    }

    # A capture clock edge that an input reaches with a setup check but no hold check, such as
    # scan_en at the ring_clk registers where the crossing constraints make hold false, gets a
    # row of its own, so that the model's hold arc there can be told from a missed figure.
    dict for {key value} $figures {
        lassign $key kind name transition clock clock_edge
        if {$kind ne "setup" || [dict exists $figures [list hold $name $transition $clock $clock_edge]]} continue
        dict set figures [list unchecked_hold $name $transition $clock $clock_edge] 0.0
    }

    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {side kind} {max output min early_output} {
            foreach transition {rise fall} {
                set path_ends [find_timing_paths -${transition}_to $port -path_delay $side -unconstrained \
                    -group_path_count 4 -endpoint_path_count 4]
                foreach path_end $path_ends {
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [[$path_end path] tag] -> clock_name mark]} continue
                    set clock [sta::find_clock $clock_name]
                    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set key [list $kind $name $transition [get_full_name [lindex [$clock sources] 0]] $clock_edge]
                    set value [expr {[$path_end data_arrival_time] - [$clock time $clock_edge]}]
                    if {![dict exists $figures $key]
                        || ($side eq "max" && $value > [dict get $figures $key])
                        || ($side eq "min" && $value < [dict get $figures $key])} {
                        dict set figures $key $value
                    }
                }
            }
        }
    }

    # The clock-tree latency comes from report_clock_latency, which picks the earliest and
    # the latest register clock pin as write_timing_model does, but with the derates.
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 4
    set report [sta::redirect_string_end]
    set scale [sta::unit_scale time]
    set clock_port ""
    set source_edge ""
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock_name]} {
            set clock_port [get_full_name [lindex [[sta::find_clock $clock_name] sources] 0]]
            set source_edge ""
            continue
        }
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge end_edge]} continue
        if {![regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
            if {[regexp {latency} $line] && ![regexp {(source|network|internal clock) latency} $line]} {
                error "write_boundary: unread clock latency line: $line"
            }
            continue
        }
        if {$clock_port eq "" || $source_edge eq ""} {
            error "write_boundary: clock latency without its clock and edges: $line"
        }
        dict set figures [list tree_min $clock_port $end_edge $clock_port $source_edge] [expr {$early * $scale}]
        dict set figures [list tree_max $clock_port $end_edge $clock_port $source_edge] [expr {$late * $scale}]
        set source_edge ""
    }
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [$clock sources] 0]]
        if {![dict exists $figures [list tree_max $port rise $port rise]]} {
            error "write_boundary: report_clock_latency gives no latency of [get_full_name $clock]"
        }
    }

    set handle [open $file w]
    puts $handle "kind\tport\ttransition\tclock\tedge\tps"
    dict for {key value} $figures {
        puts $handle "[join $key \t]\t[format %.4f [expr {$value * 1e12}]]"
    }
    close $handle
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in
# shift every register behind a gate was left untimed and the models had no scan_out arc
# but where a chain ended on the ungated tree. The constant moves from scan_en to the
# flip-flops' SE pins, and the gates' test enables stay free, which times the shift path
# through every gate.
proc free_gate_test_enables {} {
    set pin [sta::find_pin scan_en]
    if {$pin eq "NULL" || [sta::pin_case_logic_value $pin] ne "1"} {
        return 0
    }
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $enables
    return [llength $enables]
}
