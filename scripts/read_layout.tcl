# Layout, SS libraries and SRAM view for the own layout checks

foreach name {DEF LEFS LIB_DIR SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(DEF) $::env(LEFS) $::env(SDC)] {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

# Libraries and layout, at SS unless LAYOUT_CORNER names another
set corner [expr {[info exists ::env(LAYOUT_CORNER)] && $::env(LAYOUT_CORNER) ne "" ? $::env(LAYOUT_CORNER) : "SS"}]
foreach lef $::env(LEFS) { read_lef $lef }
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(LIB_DIR)/fakeregfile_64x64.lib
read_def $::env(DEF)
set block [ord::get_db_block]
