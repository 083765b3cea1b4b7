# the chip-style test top on the abstract and the late and early timing models, in openroad
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty -max $::env(HANDOFF_LIB)
read_liberty -min $::env(HANDOFF_EARLY_LIB)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design chip_top
read_sdc $::env(HANDOFF_TOP_SDC)

set out $::env(HANDOFF_OUT)
set handle [open $out.part w]

# instances without a timing model
set linked 0
foreach instance [get_cells *] {
    if {[catch {get_lib_cells -of_objects $instance} cells] || ![llength $cells]} {
        puts $handle "unlinked [get_full_name $instance]"
    } else {
        incr linked
    }
}
puts $handle "linked $linked"

# clocks that the timer would take to the blocks' registers instead of their pins
foreach clock [all_clocks] {
    if {![$clock is_propagated]} { puts $handle "ideal [get_full_name $clock]" }
}
close $handle

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops \
    -generated_clocks > $out.setup

# ring hops between the matchers: data forward, ready back
set handle [open $out.part a]
set matchers [llength [get_cells u_matcher*]]
for {set hop 0} {$hop < $matchers - 1} {incr hop} {
    set next [expr {$hop + 1}]
    set forward [get_pins [list u_matcher$hop/ring_out_data* u_matcher$hop/ring_out_first u_matcher$hop/ring_out_valid]]
    set back [get_pins u_matcher$next/ring_in_ready]
    foreach {name through} [list data $forward ready $back] {
        foreach side {max min} {
            set path_end [lindex [find_timing_paths -through $through -path_delay $side] 0]
            if {$path_end eq ""} {
                puts $handle "hop $hop $name $side none"
            } else {
                puts $handle "hop $hop $name $side [format %.1f [expr {[$path_end slack] * 1e12}]]"
            }
        }
    }
}
puts $handle "ports [llength [all_inputs]] [llength [all_outputs]]"
puts $handle "worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $handle
file rename -force $out.part $out
