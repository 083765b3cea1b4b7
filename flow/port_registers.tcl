# clock pins of the port registers of one clock, as a dict keyed by full name: registers that
# capture from inputs or launch to outputs, without set_max_delay paths
proc clock_port_pins {clock} {
    set port_pins [dict create]
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || ![$end is_check]} continue
        if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
        dict set port_pins [get_full_name [get_property $end endpoint_clock_pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        if {$clock ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]} continue
        dict set port_pins [get_full_name $pin] 1
    }
    return $port_pins
}
