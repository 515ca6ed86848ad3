# flat timing of the top with the slices' netlists, one corner and one mode
# env: TOP_NETLIST TOP_SPEF (may be empty) SLICE_NETLIST SLICE_SPEF SDC CORNER (SS or FF) RESULT

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# technology, cells and memories of both levels
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $library
  }
}
# the memories have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
# the slices stay modules, so that their parasitics can be read under each instance
link_design -hier dwe_top

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics of the top, then of each slice under its instance
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# registers and memories inside the slices and in the top
set slice_sinks {}
set top_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_slice* [get_full_name $pin]]} {
    lappend slice_sinks $pin
  } else {
    lappend top_sinks $pin
  }
}
set slice_data {}
set top_data {}
foreach pin [all_registers -data_pins] {
  if {[string match u_slice* [get_full_name $pin]]} {
    lappend slice_data $pin
  } else {
    lappend top_data $pin
  }
}

# worst path of a kind over every path group
proc worst {kind args} {
  set found [list "" "" ""]
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {[lindex $found 0] eq "" || $slack < [lindex $found 0]} {
      set found [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

set result [open $::env(RESULT) w]
puts $result "slice_registers [llength $slice_sinks] top_registers [llength $top_sinks]"
foreach {name kind} {setup max hold min} {
  puts $result "$name all [worst $kind]"
  puts $result "$name slice_to_top [worst $kind -from $slice_sinks -to $top_data]"
  puts $result "$name top_to_slice [worst $kind -from $top_sinks -to $slice_data]"
  puts $result "$name violators [llength [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
}
close $result

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -from $slice_sinks -to $top_data -fields {slew cap} -digits 1
report_checks -path_delay min -from $slice_sinks -to $top_data -fields {slew cap} -digits 1
puts "flat-timing: done"
