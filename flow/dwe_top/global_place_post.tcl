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

# The south strip's region is dropped once its members stand in it. The
# placer keeps every cell that is no member out of a region, so the buffers
# of the repairs and of the clock tree that serve the strip went to the foot
# of the spine, 140 um away (t16).
odb::dbRegion_destroy [$block findRegion south_strip]
