# every flip-flop on clk or ring_clk becomes its scan twin, except the reset synchronizers
# and the sync_2ff stages, whose first stage must feed its second alone; the TAP's flops
# run on tck, and most have an asynchronous reset. SDFH has only QN, like DFFHQN, so the
# function is kept and the chains invert at each stage
source $::env(DESIGN_FLOW_DIR)/scan_clock.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}
set outside {u_tap.* u_core_reset.* u_ring_reset.*}
proc kept_out {name} {
    upvar 1 outside outside
    foreach pattern $outside {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set synchronizers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {*.stage1*} $name] && [string match DFF* [[$inst getMaster] getName]] && ![kept_out $name]} {
        lappend synchronizers $inst [second_stage $inst]
    }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    set name [$inst getName]
    if {[kept_out $name] || $inst in $synchronizers || [clock_root $inst] ni {clk ring_clk}} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${size}_ASAP7_75t_$flavour for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setDoNotTouch $dont_touch
    incr swapped
}

set others 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && ![string match SDFH* $master]} {
        incr others
    }
}
puts "scan_swap: $swapped flip-flops became scan flip-flops, $kept kept out ([expr {[llength $synchronizers] / 2}] synchronizers), $others others left as they are"
if {$swapped == 0} {
    error "scan_swap: found no flip-flop to swap"
}
