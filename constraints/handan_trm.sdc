# mode: SIGNOFF_MODE names one of the sign-off modes; without it the flow's own mode
# applies, which has the functional clocks and leaves scan_en and the test controls free
set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set timing_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set timing_mode $::SIGNOFF_MODE }
if {$timing_mode ni {flow func shift capture bist tap}} {
    error "handan_trm.sdc: unknown mode $timing_mode"
}

# the flow reads a copy of this file from elsewhere, so it names the folder
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints_dir $::env(CONSTRAINTS_DIR) }

source $constraints_dir/clocks.sdc
source $constraints_dir/modes.sdc
source $constraints_dir/boundary.sdc

source /opt/signoff/sdc.tcl
source $constraints_dir/west_streams.sdc
source $constraints_dir/east_verdicts.sdc
source $constraints_dir/ring.sdc
source $constraints_dir/tap.sdc
source $constraints_dir/scan.sdc

source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
