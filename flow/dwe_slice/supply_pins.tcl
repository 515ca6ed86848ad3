# Supply pins only where the top's M7 pairs cross the M6 straps, each as wide
# as a whole pair, so that a copy in any orientation meets its own net's M7
# strap on it. The straps stay as wires. The top's drop analysis loads a
# hardened block at its pin shapes, and with whole straps as pins it took
# each slice's current at the middle of every strap (t26).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set pitch [expr {($width + $::env(SLICE_CHANNEL)) / double($::env(SLICE_M7_PAIRS))}]

# the top's M7 pair: two 0.544 um straps 0.256 um apart
set pair [expr {2 * 0.544 + 0.256}]
set half [expr {round($pair / 2 * $dbu)}]

foreach name {VDD VSS} {
  set bterm [[$block findNet $name] getBTerms]
  if {[llength $bterm] != 1} {
    error "supply pins: $name has [llength $bterm] block terminals"
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        error "supply pins: $name pin on [[$box getTechLayer] getName]"
      }
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }

  set count 0
  foreach strap $straps {
    lassign $strap layer xlo ylo xhi yhi
    set k [expr {int(ceil((($xlo + $half) / double($dbu) - $width / 2) / $pitch))}]
    while {1} {
      set centre [expr {round(($width / 2 + $k * $pitch) * $dbu)}]
      if {$centre + $half > $xhi} break
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$centre - $half}] $ylo [expr {$centre + $half}] $yhi
      $bpin setPlacementStatus FIRM
      incr count
      incr k
    }
  }
  puts "supply pins: $count $name pins on [llength $straps] M6 straps, every [format %.3f $pitch] um"
}
