# A cluster without its XOR2, which the floorplan check must reject
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set inst [[ord::get_db_block] findInst spare_2_04_xor2_0]
if {$inst eq "NULL"} {
  error "no spare_2_04_xor2_0 in $::env(DEF)"
}
odb::dbInst_destroy $inst
write_def $::env(BAD_DEF)
