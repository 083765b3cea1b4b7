# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# the flow splits wide nets into buffer trees: a 123-load select in a lane's tokenizer,
# placed as one net, routed 60 ps slower than placement had estimated
if {$timing_mode eq "flow"} {
    set_max_fanout 24 [current_design]
}
