# register ring, from the previous node and to the next one
set ring_inputs [get_ports {ring_in_data* ring_in_first ring_in_valid ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_data* ring_out_first ring_out_valid}]
set ring_budget [expr {$timing_mode eq "shift" ? 0.4 * $ring_period : 2000}]

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
