proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

# a synchronizer's first stage feeds its second stage alone, through at most an inverter
proc second_stage {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(INV|BUF)} $master] && $pin eq "A"} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
                lappend found $load
            }
        }
    }
    if {[llength $found] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $found] flip-flops"
    }
    return [lindex $found 0]
}
