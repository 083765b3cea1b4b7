read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)

write_abstract_lef -bloat_occupied_layers $out/handan_trm.lef.part
set handle [open $out/handan_trm.lef.part]
set text [read $handle]
close $handle
set handle [open $out/handan_trm.lef w]
puts $handle "# handan_trm abstract, written by flow/handoff_layout.tcl with write_abstract_lef from the final database"
puts -nonewline $handle $text
close $handle
file delete $out/handan_trm.lef.part

# taps, fill and decaps are the masters without a signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -include_pwr_gnd $out/handan_trm_physical.v
write_verilog -remove_cells $physical $out/handan_trm.v
