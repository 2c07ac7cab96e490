# A stage's database as DEF and Verilog
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
