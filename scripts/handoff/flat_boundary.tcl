# the flat timing of the delivered netlist, parasitics and mode SDC at one corner, in sta
source [file join $::env(PROJECT_DIR) flow handoff_boundary.tcl]

set settings {}
set handle [open $::env(HANDOFF_SETTINGS)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+): ?(.*)$} $line -> key value]} { dict set settings $key $value }
}
close $handle
set libraries [dict create \
    slow [dict get $settings SLOW_LIB_FILES] \
    typical [concat [dict get $settings TC_NLDM_LIB_FILES] [dict get $settings ADDITIONAL_LIBS]] \
    fast [dict get $settings FAST_LIB_FILES]]

set corner $::env(HANDOFF_CORNERS)
foreach library [dict get $libraries $corner] { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design handan_trm
read_sdc $::env(HANDOFF_SDC)
puts "handoff: [free_gate_test_enables] flip-flop test enables held at 1 in place of scan_en"
read_spef $::env(HANDOFF_SPEF)

write_boundary $::env(HANDOFF_OUT).part
file rename -force $::env(HANDOFF_OUT).part $::env(HANDOFF_OUT)
