source [file join [file dirname [info script]] handoff_session.tcl]

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# The chip's own drivers take the place of the sign-off's BUFx2 at the ports, and a
# driving cell on a clock port would go into every arc of the timing models.
rename set_driving_cell ""
proc set_driving_cell {args} {}

# the budgets are measured from the mean clock arrival on the extracted tree at every
# corner, and the parasitics are read again because set_load follows them
read_spef $::env(HANDOFF_SPEF)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/handan_trm.sdc
read_spef $::env(HANDOFF_SPEF)

write_sdc -no_timestamp $out.part
set handle [open $out.part]
set text [read $handle]
close $handle
set handle [open $out w]
puts $handle "# handan_trm constraints of mode $mode for hand-off, written by flow/handoff_sdc.tcl from"
puts $handle "# constraints/handan_trm.sdc on the final database; port budgets count from the reference pins"
puts -nonewline $handle $text
close $handle
file delete $out.part
