# libraries of the session's corners and the final database, for the hand-off sessions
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
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach library [dict get $libraries $corner] { read_liberty -corner $corner $library }
}

read_db $::env(HANDOFF_ODB)
