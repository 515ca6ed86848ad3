source [file join [file dirname [info script]] supply_pins.tcl]

# No M4-M5 supply via within 0.3 um of a memory's pin edge. The memories'
# signal pins sit on M4 at that edge, and the vias' M4 ends came 37 nm from
# them (58 M4.S.2 markers in the top's sign-off of t26).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.3 * $dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$low eq "" || [$pin xMin] < $low} { set low [$pin xMin] }
    if {$high eq "" || [$pin xMax] > $high} { set high [$pin xMax] }
  }
  if {$low eq ""} continue
  if {$low - [$box xMin] < [$box xMax] - $high} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  lappend edges [list $edge [$box yMin] [$box yMax]]
}

set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach edge $edges {
        lassign $edge ex ylo yhi
        if {$y >= $ylo && $y <= $yhi && abs($x - $ex) < $margin} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "memory pin edges: $removed M4-M5 supply vias removed at [llength $edges] memories"
