# scan ports; a chain can start or end in either edge clock domain, so each port is
# timed against clk and ring_clk
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]

set outside [at_mean_arrival clk]
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

set outside [at_mean_arrival ring_clk]
set scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$outside -max $scan_budget -add_delay $scan_inputs
set_input_delay {*}$outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$outside -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$outside -min 0 -add_delay $scan_outputs
