# AXI4-Stream lanes from the parser, budgets from the mean clock arrival at the registers
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast* s_axis_tuser* s_axis_tvalid*}]
set stream_outputs [get_ports s_axis_tready*]
set stream_budget [expr {$timing_mode eq "shift" ? 0.4 * $clk_period : 530}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $stream_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
