# Deliberate bad input of the ECO round's self-test: after the legalization
# and the route, two start cells of one master that the round did not touch
# trade places.
# The layout stays legal, so only the round's placement check can see it.
set block [ord::get_db_block]
# the cells that the round touched are left alone
set change [changes]
set movable [dict create]
foreach name [concat [dict get $change added] [dict get $change resized] [dict get $change moved]] {
  dict set movable $name 1
}
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells [$inst getName]]} continue
  if {[dict exists $movable [$inst getName]] || ![string match DFFHQNx1* $master] && ![string match SDFH* $master]} continue
  dict lappend by_master $master $inst
  if {[llength [dict get $by_master $master]] == 2} {
    lassign [dict get $by_master $master] first second
    set here [$first getLocation]
    set there [$second getLocation]
    set first_orient [$first getOrient]
    $first setOrient [$second getOrient]
    $first setLocation {*}$there
    $second setOrient $first_orient
    $second setLocation {*}$here
    puts "eco selftest: swapped [$first getName] and [$second getName]"
    break
  }
}
