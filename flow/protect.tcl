# the case analysis of every mode sits on these buffers' outputs, so no repair may
# remove or resize them
set_dont_touch [get_cells {u_test_mode_buffer.u_cell u_bist_select_buffer.u_cell}]
