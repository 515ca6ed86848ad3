# gatesyn tools/synth.tcl LEVEL OUTDIR SLICE_LIB|- SOURCES...
set sources [lassign $argv level out slice_lib]

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM

# slow corner, three thresholds
foreach vt {LVT RVT SLVT} {
  read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# memories last, they have a typical view only
if {$level eq "dwe_slice"} {
  set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
} else {
  set macros {fakeram_256x128}
}
foreach macro $macros {
  read_liberty $libdir/$macro.lib
}
if {$level eq "dwe_top"} {
  read_liberty $slice_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# cells without a scan twin, latches and the small drives the platform bars
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# SLVT cells count as 4% larger by default, which left half the cells SLVT.
# At 100% no build so far has had more than a fifth, under the cap of 28%.
set_layout_estimate -figures {leak_price 1.0}

set_thread_count 8
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "dwe_top"} {
  read_rtl -top dwe_top -blackbox dwe_slice {*}$sources
} else {
  read_rtl -top dwe_slice {*}$sources
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -effort medium -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
