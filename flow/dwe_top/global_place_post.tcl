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
# they stand by their output buffers; the register side has 500 ps to spare.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set reset_net [[$block findBTerm fab_rst_n] getNet]
set reset_buffer [[lindex [$reset_net getITerms] 0] getInst]
set reset_nets [list [$reset_net getName]]
foreach iterm [$reset_buffer getITerms] {
  if {[$iterm isOutputSignal]} { lappend reset_nets [[$iterm getNet] getName] }
}
set gates 0
foreach port {s_axis_tready m_axis_tvalid} {
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [driver_of [$iterm getNet]]
    if {$gate eq "NULL"} continue
    set reset_input 0
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] in $reset_nets} {
        set reset_input 1
      }
    }
    if {!$reset_input} {
      error "global place post: $port is not driven through a gate of fab_rst_n"
    }
    $gate setLocation {*}[$buffer getLocation]
    incr gates
  }
}
puts "global place post: $gates fab_rst_n gates beside s_axis_tready and m_axis_tvalid"

# The south strip's region is dropped once its members stand in it. The
# placer keeps every cell that is no member out of a region, so the buffers
# of the repairs and of the clock tree that serve the strip went to the foot
# of the spine, 140 um away (t16).
odb::dbRegion_destroy [$block findRegion south_strip]
