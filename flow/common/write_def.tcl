read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# netlist without taps, fillers and decaps, for the equivalence check
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
