source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  clock_tree {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  global_route {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  extracted {
    set_propagated_clock [all_clocks]
    # each corner reads the SPEF itself, or the fast one keeps estimates
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(STAGE_SPEF)
    }
  }
}

set out $::env(REPORT_DIR)
set name $::env(STAGE_NAME)

sta::redirect_file_begin $out/${name}_paths.txt
foreach corner $::env(CORNERS) {
  puts "corner $corner, setup"
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {fanout cap slew} -digits 1
  puts "corner $corner, hold"
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end

sta::redirect_file_begin $out/${name}_clocks.txt
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_min_period
}
sta::redirect_file_end

sta::redirect_file_begin $out/${name}_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# figures for the run table
set summary [open $out/${name}_summary.txt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $summary [format "%s_setup_tns_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  puts $summary [format "%s_hold_tns_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set buffers 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
