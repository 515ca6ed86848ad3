# Static drop of a level's grid, for comparing grids before routing. Cell
# power comes from a flat activity and is scaled to IR_POWER_MW; each memory
# gets IR_MACRO_MW of its master on top. Sources are the points of
# IR_SOURCES_VDD and IR_SOURCES_VSS (x y in microns,
# one a line), or the supply pins when unset.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_power_activity -global -activity 0.2
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# cell power, scaled to the workload's total
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set cell_total 0.0
set macro_total 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq ""} { continue }
  set watts [lindex [sta::instance_power $sta_inst $scene] 3]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    set macro_total [expr {$macro_total + $watts}]
    lappend cells $inst $watts 0
  } else {
    set cell_total [expr {$cell_total + $watts}]
    lappend cells $inst $watts 1
  }
}
set scale [expr {($::env(IR_POWER_MW) * 1e-3 - $macro_total) / $cell_total}]
foreach {inst watts scaled} $cells {
  if {$scaled} { set watts [expr {$watts * $scale}] }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "ir estimate: memories %.1f mW, cells scaled by %.2f" [expr {$macro_total * 1e3}] $scale]

set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# feed points as source files, one small square each
foreach {net level} [list VDD $volts VSS 0] {
  set vsrc {}
  if {[info exists ::env(IR_SOURCES_$net)] && $::env(IR_SOURCES_$net) ne ""} {
    set in [open $::env(IR_SOURCES_$net)]
    set out [open $::env(IR_OUT)/$net.sources.csv w]
    foreach line [split [read $in] "\n"] {
      if {[llength $line] == 2} { puts $out "[lindex $line 0],[lindex $line 1],0.2,$level" }
    }
    close $in
    close $out
    set vsrc [list -vsrc $::env(IR_OUT)/$net.sources.csv]
  }
  analyze_power_grid -net $net {*}$vsrc -voltage_file $::env(IR_OUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv
}
