# the case analysis of every mode sits on these buffers' outputs, so no repair may remove
# or resize them; their input nets stay as they are too, because the resizer can't put a
# buffer ahead of a cell it may not touch (RSZ-3006)
set test_buffers [get_cells {u_test_mode_buffer.u_cell u_bist_select_buffer.u_cell}]
set_dont_touch $test_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $test_buffers -filter "direction == input"]]
