array set plan [exec $::env(PYTHON_EXE) $::env(DESIGN_FLOW_DIR)/plan.py --lanes $::env(LANES) tcl]
lassign $plan(core) core_x0 core_y0 core_x1 core_y1

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

source $::env(DESIGN_FLOW_DIR)/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# mesh as in the platform
foreach layer {M5 M6} {
    lassign $plan(mesh,$layer) width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# bump columns: a bump sits at (25 + 50i, 25 + 50j) um from the die's corner and feeds
# VDD where i is even and VSS where i is odd, so the M9 straps through a column carry one
# rail. Offsets are to a strap's centre line, from the core's corner. M9 may be at most
# 2 um wide, so a column takes five straps 4 um apart (pdngen dropped every second strap
# at 3 um). With one strap of 1.6 um, the VSS drop over most of the block was half as
# large again.
set bump_pitch $plan(bump_pitch)
set bump_offset $plan(bump_offset)
set column_pitch [expr {2 * $bump_pitch}]
set m9_width 1.9
foreach shift {-8.0 -4.0 0.0 4.0 8.0} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $column_pitch -starts_with POWER \
        -spacing [expr {$bump_pitch - $m9_width}] -offset [expr {$bump_offset + $shift - $core_x0}]
}

# M8 rows of both rails every 6.25 um, a VDD row through every bump row with the VSS row
# 2.9 um above it. Each rail has its bump columns 100 um apart, so the M8 rows carry a
# rail's current up to 50 um sideways, and 90 um to the east edge from the last VSS column;
# rows every 25 um would drop about three times as much there as between columns. The
# rows start 6.25 um above the die's edge rather than at the first bump row, so the south
# band has its own. Wide M8 needs 1.0 um between rows.
set m8_width 1.9
set m8_pitch [expr {$bump_pitch / 8}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -starts_with POWER \
    -spacing 1.0 -offset [expr {fmod($bump_offset, $m8_pitch) + $m8_pitch - $core_y0}]

# M7 pairs take both rails down to M6 every 25 um across the block, midway between bump
# columns, so that the west band has a pair at 12.5 um. With each rail only under its own
# columns, the M5 and M6 mesh carried current up to 50 um sideways.
set m7_width 0.544
set m7_pitch [expr {$bump_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -starts_with POWER \
    -spacing 0.8 -offset [expr {$m7_pitch / 2 - $core_x0}]

# the deck wants 45 nm between V6 cuts and wider V8 spacing than pdngen's default arrays
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 rails take vias from the M5 mesh above them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
