# one level and one mode at SS, from the routed netlist and its SPEF
# env: LEVEL NETLIST SPEF SDC SLICE_VIEWS ROLE (resolve or time) CLOCKS RESULT

set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
set role $::env(ROLE)

# cells and memories, with their LEF where the timer keeps a database
set openroad [expr {[info commands ::ord::get_db] ne ""}]
if {$openroad} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $library
  }
}
if {$::env(LEVEL) eq "dwe_slice"} {
  set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
} else {
  set macros {fakeram_256x128}
  if {$openroad} {
    read_lef $::env(SLICE_VIEWS)/dwe_slice.lef
  }
  read_liberty $::env(SLICE_VIEWS)/dwe_slice_$corner.lib
}
# the memories have a typical view only
foreach macro $macros {
  if {$openroad} {
    read_lef $platform/lef/$macro.lef
  }
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# The stand-alone file must not reach the sign-off helpers, so any source
# from it stops the session.
if {$role eq "time"} {
  rename source ::standalone_source
  proc source {args} {
    error "the constraints source [lindex $args end]"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set result [open $::env(RESULT) w]

# reference pin of each clock and its clock arrival
if {$role eq "resolve"} {
  foreach name $::env(CLOCKS) {
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      puts $result "clock $name none"
      continue
    }
    set pin [lindex $words $at+1]
    puts $result [format "clock %s pin %s late %.3f early %.3f mean %.3f" $name [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [mean_clock_arrival $name]]
  }
}

# worst slack, over all and at the ports
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.3f $slack]
}
foreach {name kind} {setup max hold min} {
  puts $result "slack $name all [worst $kind]"
  puts $result "slack $name inputs [worst $kind -from [all_inputs -no_clocks]]"
  puts $result "slack $name outputs [worst $kind -to [all_outputs]]"
}
close $result
puts "standalone-sdc: done"
