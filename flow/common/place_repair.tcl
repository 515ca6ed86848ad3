# Setup repair on the legal placement, ahead of the clock tree. Hold waits for
# the tree, since ideal clocks say nothing about it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

source [file join [file dirname [info script]] scan_enable_tree.tcl]
scan_enable_build
detailed_placement
estimate_parasitics -placement
scan_enable_repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
scan_enable_report

write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
