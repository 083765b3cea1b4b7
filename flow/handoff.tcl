source [file join [file dirname [info script]] handoff_session.tcl]
source [file join [file dirname [info script]] handoff_boundary.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNERS)
set out $::env(HANDOFF_OUT)
if {[llength $corner] != 1} {
    error "handoff: one corner a session, not '$corner'"
}

read_sdc $::env(HANDOFF_SDC)
puts "handoff: [free_gate_test_enables] flip-flop test enables held at 1 in place of scan_en"
read_spef $::env(HANDOFF_SPEF)

# write_timing_model leaves out the derates, so the boundary is measured with them and
# folded into the model afterwards. It is measured first, because after the model is
# written the port loads are timed wrongly until the parasitics are read again.
write_boundary $out.derated.tsv
write_timing_model -scene $corner -library_name handan_trm_${mode}_$corner -cell_name handan_trm $out.raw.lib
