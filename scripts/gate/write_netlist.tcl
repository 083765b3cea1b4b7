# a netlist of the placed database, for the gate-level runs before the final netlist exists
read_db $::env(GATE_ODB)
write_verilog $::env(GATE_VERILOG)
