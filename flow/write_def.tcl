# Write a stage's database as DEF and Verilog, for pictures, checks and sign-off.
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
