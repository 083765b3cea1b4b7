# the tree builder would put the macro clock gates on the early tree of the lane clock
# gates, 200 to 300 ps before the lane registers; their clock pins leave the clock net here
# and join the register tree after. A gate's output net has the macro pin alone, which the
# tree builder leaves unbuffered.
set block [ord::get_db_block]
set ::macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_net [[$inst findITerm clk] getNet]
    if {$macro_net eq "NULL"} {
        error "macro_clocks: [$inst getName] has no clock"
    }
    set gate ""
    foreach iterm [$macro_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || [llength [$macro_net getITerms]] != 2} {
        error "macro_clocks: [$inst getName] is not clocked by a clock gate of its own"
    }
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "macro_clocks: [$gate getName] has no clock"
    }
    lappend ::macro_gates [list [$gate getName] [$inst getName] [$net getName]]
    $pin disconnect
}
puts "macro_clocks: [llength $::macro_gates] macro clock gates taken off the tree"
