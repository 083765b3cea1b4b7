# scan ports, against clk alone: during shift clk and ring_clk run in phase, so a chain
# that starts or ends on ring_clk registers is timed against either, and in the other
# modes the shifted data is never used
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]

set outside [at_mean_arrival clk]
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

if {$timing_mode eq "flow"} {
    # scan_en changes only during shift, at 10 ns; the flow runs the functional clocks,
    # so its tree to every scan flip-flop gets the shift cycle instead of a core cycle
    set_max_delay -from [get_ports scan_en] 10000
}
if {$timing_mode eq "capture"} {
    # scan_en has 40% of the 10 ns shift cycle at the port, as the other scan inputs in shift
    set_input_delay {*}$outside -max 4000 [get_ports scan_en]
    # scan_en falls at least 10 ns before the first capture pulse and rises at least 10 ns
    # after the last (Handan-TRM test access, Shift and capture), so its tree to every scan
    # flip-flop and clock gate gets the shift cycle instead of a core cycle, with no credit
    # for the capture clock's latency. Hold keeps its single-cycle check.
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] 10000
}
