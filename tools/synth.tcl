# Synthesis of a block (ldet or ldet3) at the SS corner, with the settings of tools.mk in the
# environment: SYNTH_TOP names the top, and ENGINES, where given, sets the engine count of ldet.

set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# SS libraries, LVT first, the SRAM last
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_64x64.lef

# Barred cells
# The platform's narrow cells, flops without a scan twin (DFFHQx4, falling edge, asynchronous
# set and reset), scan flops (swapped in after the floorplan) and every clock gate but ICGx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# RTL, from a file list relative to the repository root
set sources {}
set includes {}
set list_file [open $env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
      lappend includes -include $dir
    } else {
      lappend sources $word
    }
  }
}
close $list_file
set top $env(SYNTH_TOP)
set parameters {}
if {[info exists env(SYNTH_ENGINES)] && $env(SYNTH_ENGINES) ne ""} {
  lappend parameters -parameter ENGINES=$env(SYNTH_ENGINES)
}
read_rtl -top $top {*}$parameters {*}$includes {*}$sources

# Hierarchy
# The output stage and the LLR units keep their names on every cell, for the
# floorplan's regions. SYNTH_BY_UNIT=1 keeps every module, for a count of cells by unit only.
if {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT) eq "1"} {
  set_keep_hierarchy -all -across
} else {
  set_keep_hierarchy {ldet_output ldet_llr}
}

# Registers under their RTL names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Sets of two bits get a gate as well. The sample buffers' valid ring loads in 64 such sets per
# pair, each once in 128 cycles, and the cost rule left them on their multiplexers. Single bits
# stay on theirs.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 2

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

# Netlist, reports and the stages for the equivalence check
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
