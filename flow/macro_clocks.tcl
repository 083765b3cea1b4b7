# the tree builder would put the macros on a tree of their own, clocked well before the
# registers; their clock pins leave the clock net here and join the register tree after
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "macro_clocks: [$inst getName] has no clock"
    }
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "macro_clocks: [llength $::macro_clock_pins] macro clock pins taken off the tree"
