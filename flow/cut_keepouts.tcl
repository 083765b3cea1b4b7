# The deck spaces two V1 cuts 23 to 30 nm apart corner to corner (V1.S.2 to V1.S.4), and the
# router's rules give V1 18 nm in every direction. A router via on the M1 of an ICGx8DC clock
# pin stood 18.4 nm from a cut that the cell draws in the same pin. Every V1 that a cell draws,
# in a pin or an obstruction, therefore gets a V1 obstruction 12 nm wider on each side in the
# cell's abstract, so the router keeps its vias 30 nm from the cell's own cuts. Pin access
# reads only the cell's own shapes, so the obstruction must be the cell's, not the block's.
# It stays in the database's cells, and the GDS takes the cells from the library's layout.
proc cell_cut_keepouts {} {
    set layer [[ord::get_db_tech] findLayer V1]
    set margin [ord::microns_to_dbu 0.012]
    set added 0
    set cells 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set boxes [dict create]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $layer} {
                            dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin
                        }
                    }
                }
            }
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $layer} {
                    dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] obstruction
                }
            }

            # a database routed once holds the keep-outs already
            set grown 0
            dict for {box kind} $boxes {
                lassign $box x1 y1 x2 y2
                set inner [list [expr {$x1 + $margin}] [expr {$y1 + $margin}] \
                    [expr {$x2 - $margin}] [expr {$y2 - $margin}]]
                if {$kind eq "obstruction" && [dict exists $boxes $inner]} continue
                set keepout [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                    [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
                if {[dict exists $boxes $keepout] && [dict get $boxes $keepout] eq "obstruction"} continue
                odb::dbBox_create $master $layer {*}$keepout
                incr grown
            }
            if {$grown} {
                incr added $grown
                incr cells
            }
        }
    }
    puts "cut keep-outs: $added V1 obstructions added to $cells cells"
}
