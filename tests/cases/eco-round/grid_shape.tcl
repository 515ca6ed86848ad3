# Deliberate bad input of the ECO round's self-test: after the legalization,
# one more M5 shape is added to the first supply net's grid, away from any
# signal's track, so only the round's grid comparison can see it.
set block [ord::get_db_block]
set layer [[$block getTech] findLayer M5]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ne "POWER"} continue
  set swire [lindex [$net getSWires] 0]
  set box [lindex [$swire getWires] 0]
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} break
  }
  odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + ([$box yMax] - [$box yMin]) / 2}] STRIPE
  puts "eco selftest: added an M5 shape to [$net getName]"
  break
}
