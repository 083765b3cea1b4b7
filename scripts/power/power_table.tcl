# power of every instance and of each register at its clock pin alone, from a database,
# the workload's activity on its netlist and either extracted parasitics or wires
# estimated from the placement

set out $::env(POWER_OUT)
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)

# the platform's wire values are given in the default units, so they come first
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /
} else {
    source $::env(PROJECT_DIR)/flow/layer_rc.tcl
    estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_load 0.010 [all_outputs]
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set table [open $out.instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set macros 0
set missing 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { incr macros }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            if {$missing < 5} { puts "power_table: no activity on [get_full_name $pin]" }
            incr missing
        }
    }
}
close $table
if {$missing > 0} {
    error "power_table: $missing pins have no activity from the workload"
}

# the specification's 0.1 mW a macro comes on top, as in the sign-off power run
set report [open $out.json w]
puts $report "{\"figures\": {\"power_mw\": [expr {$total * 1e3 + 0.1 * $macros}]}}"
close $report
puts "power_table: [format %.3f [expr {$total * 1e3}]] mW in the cells and macros, $macros macros"

set registers {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL|ICG)} $cell]} {
        lappend registers $inst
    }
}
if {[llength $registers] == 0} {
    error "power_table: no register in $::env(POWER_ODB)"
}

# full power and the held pins' duties first: every change of activity makes the next
# reading of it propagate the whole design again
set full {}
set held {}
foreach inst $registers {
    lappend full [sta::instance_power $inst [sta::cmd_scene]]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [split [get_full_name $pin] /] end] eq "CLK"} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}

# every pin but the clock held still
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}

set table [open $out.clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w"
foreach inst $registers power $full {
    set clock_only [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[lrange $power 0 2] {*}[lrange $clock_only 0 1]] \t]
}
close $table
puts "power_table: [llength $registers] registers written"
