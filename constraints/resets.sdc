# reset inputs are asynchronous; each is launched from the clock that samples it, so that
# the timer sees its path to the synchronizer (trst_n clears the TAP directly)
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]

# rst_n enters a two-flop synchronizer, so one clk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# the synchronizer takes either outcome of a late or early edge
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n enters a two-flop synchronizer, so one ring_clk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# the synchronizer takes either outcome of a late or early edge
set_false_path -hold -from [get_ports ring_rst_n]

# trst_n clears the TAP asynchronously and is released with tms high, so one TCK period bounds it
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
# the TAP stays in reset over the release edge, so removal has no meaning there
set_false_path -hold -from [get_ports trst_n]
