# verdicts to the policy engine
set verdict_outputs [get_ports {verdict_valid* verdict_tag* verdict_match* verdict_rule*}]
set verdict_budget [expr {$timing_mode eq "shift" ? 0.4 * $clk_period : 470}]

set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max $verdict_budget $verdict_outputs
set_output_delay {*}$outside -min 0 $verdict_outputs
