# clock domain crossings: every one goes through a wrapper synchronizer, or is data held
# stable while a synchronized request is up, so each is bounded by one period of the
# capturing clock and needs no hold check. During shift clk and ring_clk run in phase and
# are timed as one clock, where the chains' lockup latches hand each bit across half a
# shift cycle later
set crossings {tck clk clk tck}
if {$timing_mode ne "shift"} {
    lappend crossings clk ring_clk ring_clk clk
}
foreach {launch capture} $crossings {
    set capture_period [get_property [get_clocks $capture] period]
    # bounded crossing, see above
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $capture_period
    # the synchronizer or the handshake tolerates any hold outcome; ports keep their hold
    # check, because scan_out is timed against clk whichever domain ends the chain
    set_false_path -hold -from [get_clocks $launch] -to [all_registers -clock $capture]
}

# during shift every scan flip-flop takes SI, and no synchronizer stage is a chain member, so
# functional data crossing between clk and ring_clk carries nothing that the chains shift.
# The SI pins, with the lockup latches ahead of them, keep their hold check.
if {$timing_mode eq "shift"} {
    foreach {launch capture} {clk ring_clk ring_clk clk} {
        set data_pins [get_pins -of_objects [all_registers -edge_triggered -clock $capture] -filter "lib_pin_name == D"]
        # functional data into the other domain during shift, see above
        set_false_path -hold -from [get_clocks $launch] -to $data_pins
    }
}

# the test mode changes only while the core clocks are stopped, so its spread from the TAP
# over the whole block is bounded by a TCK period rather than a core cycle
set_max_delay -ignore_clock_latency -through $test_mode_pin $tck_period
