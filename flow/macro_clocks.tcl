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

# The gates of the registers that seldom load would leave the tree builder a sparse
# ungated tree and a small tree of three to five buffers under each gate, which it
# balanced by taking the whole register tree about 100 ps later. Before the tree each
# such gate's registers move onto its clock net, so the tree builder clusters them with
# their neighbours, and post_cts.tcl gives them back to their gate after it.
set macro_gate_names [lmap entry $::macro_gates { lindex $entry 0 }]
set ::register_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$name in $macro_gate_names || [string match *u_lane.u_clock_gate.u_cell $name]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || $gated eq "NULL"} {
        error "macro_clocks: $name has no clock"
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::register_gates [list $name [$net getName] $sinks]
    $pin disconnect
}
puts "macro_clocks: [llength $::register_gates] register clock gates taken off the tree, their registers on its net"
