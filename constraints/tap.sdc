# TAP; tdo and tdo_en leave on the falling edge of tck and are taken at the next rising one
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_en}]
set tap_budget [expr {0.4 * $tck_period}]

set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max $tap_budget $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max $tap_budget $tap_outputs
set_output_delay {*}$outside -min 0 $tap_outputs
