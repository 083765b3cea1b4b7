# flow checks on a placed database: every endpoint constrained, every constraint matching
# something, every macro legal and every supply pin on its net
# usage: CHECK_ODB=... CHECK_SDC=... CHECK_SETTINGS=... openroad -no_init -exit scripts/check_flow.tcl
foreach key {CHECK_ODB CHECK_SDC CHECK_SETTINGS} {
    if {![info exists ::env($key)]} {
        puts "check_flow: $key is not set"
        exit 2
    }
}
set odb $::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
set settings_file $::env(CHECK_SETTINGS)
set failures {}

# flow settings as ORFS prints them
set settings [dict create]
set handle [open $settings_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\w+): ?(.*)$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle
foreach key {SLOW_LIB_FILES FAST_LIB_FILES} {
    if {![dict exists $settings $key]} {
        puts "check_flow: $settings_file has no $key"
        exit 2
    }
}

# libraries and layout
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $settings [string toupper $corner]_LIB_FILES] {
        read_liberty -corner $corner $lib
    }
}
read_db $odb
set block [ord::get_db_block]

# constraints: the flow's own mode, read as the flow reads it
set ::env(CONSTRAINTS_DIR) [file dirname [file normalize $sdc]]
set log [file join [pwd] build/flow/check_flow.sdc.log]
file mkdir [file dirname $log]
sta::redirect_file_begin $log
set read_error [catch {read_sdc $sdc} message]
sta::redirect_file_end
set handle [open $log]
set sdc_lines [split [read $handle] "\n"]
close $handle
if {$read_error} {
    lappend failures "sdc: $message"
}
foreach line $sdc_lines {
    if {[regexp {WARNING STA|Warning:|Error} $line]} {
        lappend failures "sdc: $line"
    }
}

# endpoints
set log [file join [pwd] build/flow/check_flow.setup.log]
check_setup -verbose > $log
set handle [open $log]
set setup_lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $setup_lines {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: [string trim $line]"
    }
}

# macros: placed, fixed, upright in R0, R180, MX or MY, inside the core, not overlapping
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} {
    lappend failures "no macro in the design"
}
# cells are legal only after detailed placement
set stage place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
if {$stage eq "place"} {
    set violations [check_placement]
    if {$violations ne "" && $violations != 0} {
        lappend failures "check_placement: $violations placement violations"
    }
} elseif {$stage eq "global-place"} {
    puts "check_flow: legality not judged after global placement"
} else {
    lappend failures "stage: CHECK_STAGE $stage is neither place nor global-place"
}

# supplies: every power and ground pin on its net, and each net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {$unconnected < 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
            incr unconnected
        }
    }
}
if {$unconnected >= 10} {
    lappend failures "supply: $unconnected supply pins off their nets in all"
}
# before legalization the cells' rails are off the grid, so only the grid itself is traced
set grid_only [expr {$stage eq "global-place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
        lappend failures "supply: check_power_grid $net: $message"
    }
}

foreach failure $failures {
    puts "check_flow: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check_flow: PASS ([llength $macros] macros, constraints and supplies clean)"
