estimate_parasitics -global_routing
global_route -start_incremental

# A level whose stage hold repair stops at its buffer limit (RSZ-0508) sets
# HOLD_ROUND_MARGIN for one more round here: the top's scan shift paths ended
# 3.4 ps short at FF in t25 without it.
if {[info exists ::env(HOLD_ROUND_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(HOLD_ROUND_MARGIN) -max_buffer_percent 40 -verbose
}

source [file join [file dirname [info script]] scan_enable_tree.tcl]
scan_enable_repair

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
scan_enable_report
