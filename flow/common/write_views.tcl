# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
set_clock_latency -source 0 [all_clocks]

set name [dict get {WC SS TC TT BC FF} $::env(VIEW_CORNER)]
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$name.lib
if {$name eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
