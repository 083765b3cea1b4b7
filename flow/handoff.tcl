source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)
if {[llength $corner] != 1} {
    error "handoff: one corner a session, not '$corner'"
}

# the design is read with the mode's own constraints and the tree's latencies, not with
# the flow's mode that the final database carries
set stub $::env(RESULTS_DIR)/handoff_$mode.sdc
set handle [open $stub w]
puts $handle "set ::SIGNOFF_MODE $mode"
puts $handle "set ::clock_tree_built 1"
puts $handle "source $::env(DESIGN_SDC)"
close $handle
load_design 6_final.odb [file tail $stub]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The models count from the ports: a driving cell on the inputs would go into every arc,
# and the source latency into the clock's.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name handan_trm_${mode}_${corner} $out/handan_trm_${mode}_${corner}.lib
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/handan_trm_${mode}.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/handan_trm.lef
}
