set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "dwe_top"} {
  read_lef $build/dwe_slice/views/dwe_slice.lef
}
read_def $build/$level/$stage.def

# the supply straps would hide the cells, so this session drops them before drawing
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/$level/$stage.png"}]
save_image -resolution $resolution $picture
