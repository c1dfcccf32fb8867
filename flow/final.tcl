source flow/setup.tcl

read_db $::env(HOLD_DB)

write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
