source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)

sta::redirect_file_begin $out/place_paths.txt
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
sta::redirect_file_end

sta::redirect_file_begin $out/place_endpoints.txt
report_checks -path_delay max -group_path_count 5000 -slack_max 0 -format summary
sta::redirect_file_end

sta::redirect_file_begin $out/place_hold.txt
report_checks -path_delay min -group_path_count 10 -format end
sta::redirect_file_end

sta::redirect_file_begin $out/place_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# figures for the run table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set registers 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr registers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $out/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "cells $cells"
puts $summary "registers $registers"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
