read_db $::env(GATES_ODB)
write_verilog $::env(GATES_VERILOG)
