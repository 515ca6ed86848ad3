# The slice is drawn with its pins on the south edge and its inputs at the east
# end. Memories line the north edge in the order of the data flow, from the
# horizontal kernel memory at the east end to the vertical one at the west end.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

set band [macros_of fakeram_256x64]
set turn [macros_of fakeregfile_128x64]
set kernel [macros_of fakeram7_64x256]
if {[llength $band] != 4 || [llength $turn] != 8 || [llength $kernel] != 2} {
  error "slice macros: found [llength $band] band-row, [llength $turn] corner-turn and [llength $kernel] kernel memories"
}

# the horizontal kernel memory is the one whose instance name says so
set horizontal_kernel [lsearch -all -inline -regexp $kernel {hkernel|kernel_h|horizontal}]
if {[llength $horizontal_kernel] != 1} {
  error "slice macros: cannot tell the horizontal kernel memory among $kernel"
}
set vertical_kernel [lsearch -inline -exact -not $kernel $horizontal_kernel]

lassign [master_size fakeram_256x64] band_w band_h
lassign [master_size fakeregfile_128x64] turn_w turn_h
lassign [master_size fakeram7_64x256] kernel_w kernel_height

# pairs stand 7.56 um apart, and the two channels at the kernel memories,
# which carry 523 pins each, take the rest of the core width
set row_width [expr {2 * $kernel_w + 4 * $band_w + 8 * $turn_w}]
set channel 7.56
set kernel_channel [expr {($core_ux - $core_lx - $row_width - 5 * $channel) / 2.0}]
puts [format "slice macros: row of %.2f um, pin channels of %.2f um, %.2f um at the kernel memories" \
  $row_width $channel $kernel_channel]

proc put {name x top height orient} {
  set y [expr {$top - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# east end, pins facing west
set x [expr {$core_ux - $kernel_w}]
put $horizontal_kernel $x $core_uy $kernel_height R0

# back-to-back pairs, the east one of each pair mirrored so that its pins face east
set pairs {}
foreach {first second} $band {
  lappend pairs [list $first $second $band_w $band_h]
}
foreach {first second} $turn {
  lappend pairs [list $first $second $turn_w $turn_h]
}
set gap $kernel_channel
foreach pair $pairs {
  lassign $pair first second width height
  set x [expr {$x - $gap - $width}]
  put $first $x $core_uy $height MY
  set x [expr {$x - $width}]
  put $second $x $core_uy $height R0
  set gap $channel
}

# west end, pins facing east
put $vertical_kernel $core_lx $core_uy $kernel_height MY

# keep global placement out of the narrow pin channels between pairs, repair
# buffers may still go there
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set edges [lsort -real -index 0 $edges]
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set left [lindex $edges $i]
  set right [lindex $edges [expr {$i + 1}]]
  set gap_lx [lindex $left 1]
  set gap_ux [lindex $right 0]
  if {$gap_ux - $gap_lx < 0.5 || $gap_ux - $gap_lx > 10.0} continue
  set gap_ly [expr {max([lindex $left 2], [lindex $right 2])}]
  create_blockage -region [list $gap_lx $gap_ly $gap_ux $core_uy] -soft
}
