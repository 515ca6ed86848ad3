# clock latency at every register and memory clock pin of one level, one corner
# env: LEVEL NETLIST SPEF SDC CORNER RESULT, and SLICE_NETLIST SLICE_SPEF for the top

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set level $::env(LEVEL)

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
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

# the top links the slices as modules, so that their parasitics can be read under each instance
if {$level eq "dwe_top"} {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(NETLIST)
  link_design -hier dwe_top
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)
set slices {}
if {$level eq "dwe_top"} {
  # the linker names each copy of the slice apart (dwe_slice_u_slice1 and so on)
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match dwe_slice* [get_property $cell ref_name]]} {
      lappend slices [get_full_name $cell]
    }
  }
  if {[llength $slices] == 0} {
    puts "clock-skew: no instance of dwe_slice in the top"
    exit 1
  }
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}

set result [open $::env(RESULT) w]

# Drivers without parasitics are counted, but an output that drives nothing,
# such as an unused carry of an adder, has no wire to extract and is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set loads 1
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set loads 0
    } else {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net]]
    }
  }
  if {$loads} {
    lappend listed $name
  }
}
puts $result "unannotated [llength $listed]"
foreach name [lrange $listed 0 9] {
  puts $result "unannotated_pin $name"
}
foreach slice $slices {
  puts $result "slice $slice"
}

# Clock gates carry a setup check and so count as registers; a pin whose
# instance drives the clock on is part of the tree and is left out.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [$pin instance]
    set tree 0
    foreach out [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set tree 1
      }
    }
    if {$tree} continue
    set cell [get_property $instance ref_name]
    set kind [expr {[lsearch -exact $macros $cell] >= 0 ? "memory" : "register"}]
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
      puts $result "noarrival $name [get_full_name $pin] $cell"
      continue
    }
    puts $result [format "sink %s %s %s %s %.2f" $name $kind [get_full_name $pin] $cell $late]
    incr count
  }
  puts $result "clock $name sinks $count"
}
puts $result "done"
close $result
puts "clock-skew: done"
