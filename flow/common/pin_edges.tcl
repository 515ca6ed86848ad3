# M5 obstructions along the memories' pin edges
# The pins sit on M4 at the very edge, 48 nm from the ends of the macros' own
# M4 supply stripes. Where the router dropped a via to M5 right on a pin, the
# via met those stripe ends (1,293 violations in the busiest channels), so M5
# is kept from 0.25 um inside each pin edge to 0.15 um outside it, and every
# pin leaves on M4 first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set inside [expr {round(0.25 * $dbu)}]
set outside [expr {round(0.15 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x - [$box xMin] < $inside} {
      incr west
    } elseif {[$box xMax] - $x < $inside} {
      incr east
    }
  }
  if {$west == 0 && $east == 0} continue
  if {$west >= $east} {
    set lx [expr {[$box xMin] - $outside}]
    set ux [expr {[$box xMin] + $inside}]
  } else {
    set lx [expr {[$box xMax] - $inside}]
    set ux [expr {[$box xMax] + $outside}]
  }
  odb::dbObstruction_create $block $m5 $lx [$box yMin] $ux [$box yMax]
  incr strips
}
puts "pin edges: M5 kept off $strips memory pin edges"
