# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# The memories stay sinks of the register tree, which balances them with the
# flops. Hung on its leaf nets after the tree was built, they came 45 to 200 ps
# late and took three times the hold buffers.
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  puts [format "clock tree: mean register latency at %s %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} continue
    with_output_to_variable arrival [list report_arrival -scene slow -digits 1 $pin]
    puts "clock tree: [get_full_name $pin] [regsub -all {\s+} $arrival { }]"
  }
}

report_clock_skew
repair_timing_helper

source [file join [file dirname [info script]] scan_enable_tree.tcl]
scan_enable_repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
scan_enable_report
