# the named test buffers go beside the register that drives them, since their input
# nets are left unrepaired; legalization follows
set block [ord::get_db_block]
foreach name {u_test_mode_buffer.u_cell u_bist_select_buffer.u_cell} {
    set buffer [$block findInst $name]
    set net [[$buffer findITerm A] getNet]
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} {
        error "test_buffers: nothing drives $name"
    }
    set box [$source getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
}
