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
