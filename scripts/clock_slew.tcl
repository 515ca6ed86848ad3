# slew at every pin of the clock network of one level, one corner and one mode
# env: LEVEL NETLIST SPEF SDC CORNER (SS, FF or TT) LIMIT_PS RESULT, and SLICE_VIEWS for the top

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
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
  read_lef $::env(SLICE_VIEWS)/dwe_slice.lef
  read_liberty $::env(SLICE_VIEWS)/dwe_slice_$corner.lib
}
# the memories have a typical view only
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# the constraints time the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# every pin of the clock network, buffers, gates and sinks alike
set limit $::env(LIMIT_PS)
set rows {}
set sinks 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  set sink 0
  if {[get_property $pin direction] eq "input"} {
    set sink 1
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set sink 0
      }
    }
  }
  incr sinks $sink
  set cell [get_property [$pin instance] ref_name]
  lappend rows [list [get_full_name $pin] $cell $sink $slew]
}

if {[llength $rows] == 0} {
  puts "clock-slew: no clock pins found"
  exit 1
}

set rows [lsort -real -decreasing -index 3 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 3] > $limit} {
    incr over
  }
}
set worst_sink 0.0
foreach row $rows {
  if {[lindex $row 2]} {
    set worst_sink [lindex $row 3]
    break
  }
}

set result [open $::env(RESULT) w]
puts $result [format "pins %d sinks %d worst_ps %.1f worst_sink_ps %.1f over %d limit_ps %s" \
  [llength $rows] $sinks [lindex $rows 0 3] $worst_sink $over $limit]
foreach row [lrange $rows 0 19] {
  puts $result [format "pin %s %s sink %d slew_ps %.1f" {*}$row]
}
close $result
puts "clock-slew: done"
