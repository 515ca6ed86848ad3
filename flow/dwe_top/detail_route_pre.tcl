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
