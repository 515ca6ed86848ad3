# The crossing nets' layer range has served the estimates and the global
# route, and their guides hold them to M7 over the slices. Kept on, it left
# the detailed router only M6 and M7 for the ways into their pins next to
# the corridor, where it laid the nets across each other (t17).
set signals {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    lappend signals [$net getName]
  }
}
set_net_routing -reset [get_nets $signals]

# The functional constraints hold scan_en and test_mode at 0, so repair never
# sees the slew of the nets behind them, which sign-off judges as switching.
# The scan enable tree is also held from repair, and its upper nets span the
# die: in t40 one BUFx8 drove 668 um to four branches, its far pin at 500 ps
# of slew after the global route and 346 ps routed (320 allowed), and an
# INVx1 behind test_mode drove 331 ps into a buffer 150 um away. Repair may
# buffer and size both here, with the case analysis lifted, and then the tree
# is held again.
source [file join [file dirname [info script]] .. common scan_enable_tree.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
set tree {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    lappend tree $inst
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach inst $tree {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
scan_enable_report
