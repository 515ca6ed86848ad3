# Nets between the port strip and the spine can cross the south slices only on
# M7, because the slices block M1 to M6. They are held to M6 and M7, so that
# the estimates price them on those layers and the repairs drive them from
# the ends. High fanout nets (scan enable, test mode, resets) are left to the
# repairs, which would otherwise take the range down to every leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {[[$block getCoreArea] yMin] + round($::env(SOUTH_STRIP) * $dbu)}]
set spine_bottom [[[$block findInst u_slice2] getBBox] yMax]

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getName] in {core_clk fab_clk}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > 16} continue
  set low [expr {[llength [$net getBTerms]] > 0}]
  set high 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [$inst getLocation] x y
    }
    if {$y < $strip_top} {
      set low 1
    } elseif {$y > $spine_bottom} {
      set high 1
    }
  }
  if {$low && $high} {
    lappend crossing [$net getName]
  }
}

set_net_routing -layers M6-M7 [get_nets $crossing]
puts "crossing nets: [llength $crossing] nets between the port strip and the spine on M6 and M7"
