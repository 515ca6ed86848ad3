# port buffers right above their pins
set block [ord::get_db_block]
set strip_y [[$block getCoreArea] yMin]
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $strip_y
  incr buffers
}
puts "global place post: $buffers port buffers above their pins"

# fab_rst_n closes s_axis_tready and m_axis_tvalid through one gate each,
# within 150 ps of the pin. The placer put those gates by the port
# registers, 80 um along the strip, and the path missed by 29 ps (t21), so
# they stand by their pins; the register side has 500 ps to spare.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# whether a net comes from fab_rst_n through buffers only
proc from_reset {net depth} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "fab_rst_n"} { return 1 }
  }
  if {$depth == 0} { return 0 }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [from_reset [$iterm getNet] [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

proc takes_reset {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [from_reset [$input getNet] 3]} { return 1 }
  }
  return 0
}

# The gate drives the port itself, or the port buffer when there is one.
set gates 0
foreach port {s_axis_tready m_axis_tvalid} {
  set bterm [$block findBTerm $port]
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL"} {
    error "global place post: $port has no driver"
  }
  if {[takes_reset $driver]} {
    set box [$bterm getBBox]
    $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $strip_y
    incr gates
    continue
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [driver_of [$iterm getNet]]
    if {$gate eq "NULL" || ![takes_reset $gate]} {
      error "global place post: $port is not driven through a gate of fab_rst_n"
    }
    $gate setLocation {*}[$driver getLocation]
    incr gates
  }
}
puts "global place post: $gates fab_rst_n gates beside s_axis_tready and m_axis_tvalid"

# The south strip's region is dropped once its members stand in it. The
# placer keeps every cell that is no member out of a region, so the buffers
# of the repairs and of the clock tree that serve the strip went to the foot
# of the spine, 140 um away (t16).
odb::dbRegion_destroy [$block findRegion south_strip]

# Each slice's idle flag is captured at its pin, with the reset gate on its
# D input beside it. The slice's st_idle leaves it about 600 ps after the
# clock. With the flop halfway to the decoder the path missed by 33 ps after
# routing, and with the flop alone at the pin, timing repair had remapped
# the gate and the placer had left it by the decoder, 150 um away (flow runs
# on commit aa04606). The gate and the net from the pin are kept from
# repair: with the gate at the pin, the repairs still strung six buffers on
# that net, down the spine and back (5.4 ps short).
set flags 0
foreach slice {0 1 2 3} {
  set pin [[$block findInst u_slice$slice] findITerm st_idle]
  set flop NULL
  foreach inst [$block getInsts] {
    if {[string first "idle_seen\[$slice\]" [string map {\\ {}} [$inst getName]]] == 0} {
      set flop $inst
    }
  }
  if {$pin eq "NULL" || $flop eq "NULL"} {
    error "global place post: no st_idle pin or idle flag flop for slice $slice"
  }
  lassign [$pin getAvgXY] found x y
  $flop setLocation $x $y
  set gate [driver_of [[$flop findITerm D] getNet]]
  if {$gate eq "NULL" || [[$gate getMaster] isBlock]} {
    error "global place post: the idle flag of slice $slice has no gate on its D input"
  }
  $gate setLocation $x $y
  $gate setDoNotTouch 1
  [$pin getNet] setDoNotTouch 1
  incr flags
}
puts "global place post: $flags idle flags at their slices' st_idle pins"
