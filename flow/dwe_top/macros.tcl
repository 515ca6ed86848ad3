# From south to north: a strip for the port registers, slices 2 and 3, the
# spine with the reorder banks at its ends, slices 0 and 1. Every slice turns
# its pin edge to the spine and its input end to the die's centre line.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc master_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "top macros: no instance $name"
  }
  return [$inst getMaster]
}

proc put {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# slices
set slice_master [master_of u_slice0]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set channel $::env(SLICE_CHANNEL)
set east_x [expr {$core_lx + $slice_width + $channel}]
set south_y [expr {$core_ly + $::env(SOUTH_STRIP)}]
set north_y [expr {$core_uy - $slice_height}]

put u_slice0 $core_lx $north_y R0
put u_slice1 $east_x $north_y MY
put u_slice2 $core_lx $south_y MX
put u_slice3 $east_x $south_y R180

set spine_ly [expr {$south_y + $slice_height}]
set spine_uy $north_y
puts [format "top floorplan: spine from %.2f to %.2f um, %.2f um high; slice channel %.2f um" \
  $spine_ly $spine_uy [expr {$spine_uy - $spine_ly}] $channel]

# reorder banks at the spine's ends, pins toward the centre, bank s under slice s
set bank_master [master_of u_reorder_buffer.g_bank\[0\].u_bank.u_macro]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_y [expr {($spine_ly + $spine_uy - $bank_height) / 2}]
set bank_gap 7.56

proc bank {s} {
  return u_reorder_buffer.g_bank\[$s\].u_bank.u_macro
}
put [bank 0] $core_lx $bank_y MY
put [bank 2] [expr {$core_lx + $bank_width + $bank_gap}] $bank_y MY
put [bank 1] [expr {$core_ux - $bank_width}] $bank_y R0
put [bank 3] [expr {$core_ux - 2 * $bank_width - $bank_gap}] $bank_y R0

# thermal keep-out: no cells and no M1 to M4
set keepout 25.0
set keepout_x [expr {0.40 * $die_width - $keepout / 2}]
set keepout_y [expr {0.55 * $die_height - $keepout / 2}]
set keepout_ux [expr {$keepout_x + $keepout}]
set keepout_uy [expr {$keepout_y + $keepout}]
puts [format "top floorplan: keep-out from (%.2f, %.2f) to (%.2f, %.2f) um" $keepout_x $keepout_y $keepout_ux $keepout_uy]
create_blockage -region [list $keepout_x $keepout_y $keepout_ux $keepout_uy]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
    [expr {round($keepout_ux * $dbu)}] [expr {round($keepout_uy * $dbu)}]
}

# Rows are taken out of the keep-out, where the tap cells would stand, and out
# of the corridor between the south slices. Cells in the corridor can only be
# reached through its ends, so every net of the strip and the spine that met
# there added to the crowd (2,362 nets over 1,076 tracks in t12). Those nets
# cross the slices on M7 instead (crossing_nets.tcl).
proc cut_rows_from {lx ly ux uy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lx [expr {round($lx * $dbu)}]
  set ly [expr {round($ly * $dbu)}]
  set ux [expr {round($ux * $dbu)}]
  set uy [expr {round($uy * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy} continue
    if {[$box xMax] <= $lx || [$box xMin] >= $ux} continue
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set left_sites [expr {($lx - $row_x) / $spacing}]
    set right_x [expr {$row_x + int(ceil(double($ux - $row_x) / $spacing)) * $spacing}]
    set right_sites [expr {([$box xMax] - $right_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $spacing
    }
  }
}

cut_rows_from $keepout_x $keepout_y $keepout_ux $keepout_uy
cut_rows_from [expr {$core_lx + $slice_width}] $south_y $east_x $spine_ly

# the port register slices and the port gate stay in the south strip, next to
# the pins, so that fab_rst_n reaches s_axis_tready and m_axis_tvalid in a few
# gates and short wires
set strip [odb::dbRegion_create $block south_strip]
odb::dbBox_create $strip [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($south_y * $dbu)}]
$strip setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(fab_port_in|fab_port_out|port_gate)\.} [$inst getName]]} {
    $strip addInst $inst
    incr members
  }
}

# The cells on the stream ports' own nets carry names of the synthesis, not of
# their module, so they join by their nets. Left out, the inverters behind
# the egress registers' QN were placed in the spine, and every m_axis_tdata
# bit crossed the lower slice row twice, which added to the overflow there.
set port_cells 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_axis|m_axis)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
    $strip addInst $inst
    incr port_cells
  }
}

# The fab_clk side of both FIFOs joins the strip as well: the storage, write
# pointer and read mux of the ingress FIFO, and the read side of the egress
# FIFO. fab_clk then stays in the strip, and only the FIFOs' read words and
# pointers cross the south slices. With the FIFOs in the spine, the fab_clk
# tree spanned both and came to 269 ps of skew (t14). The ingress FIFO's
# one-hot read select stands by its mux, so that the select path of core_clk
# crosses the slices once.
set fifo_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ingress_fifo\.(g_entry|write_|u_read_pointer_sync|read_select)} $name] ||
      [regexp {^u_egress_fifo\.(read_|u_read_gate|u_write_pointer_sync)} $name] ||
      [regexp {^u_fab_reset_sync\.} $name]} {
    $strip addInst $inst
    incr fifo_cells
  }
}

# read mux of the ingress FIFO: the cells of synthesis between the read word
# registers and the storage
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress_fifo\.read_data} [$inst getName]]} {
    lappend front $inst
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {![regexp {^_[0-9]+_$} [$source getName]] || [$source getRegion] ne "NULL"} continue
        $strip addInst $source
        incr fifo_cells
        lappend next $source
      }
    }
  }
  set front $next
}

# Cells outside the region are kept out of the strip, and the cells of
# synthesis carry no module name. Each group of them that is wired only to
# the strip's own cells and to ports joins the strip too. High fanout nets
# (resets, scan enable) do not tie a group together.
set groups 0
set joined 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^_[0-9]+_$} [$inst getName]] || [$inst getRegion] ne "NULL"} continue
  if {[dict exists $seen [$inst getId]]} continue
  dict set seen [$inst getId] 1
  set group [list $inst]
  set front [list $inst]
  set inside 1
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 32} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {[regexp {^_[0-9]+_$} [$other getName]] && [$other getRegion] eq "NULL"} {
            if {![dict exists $seen [$other getId]]} {
              dict set seen [$other getId] 1
              lappend group $other
              lappend next $other
            }
          } elseif {[$other getRegion] eq "NULL"} {
            set inside 0
          }
        }
      }
    }
    set front $next
  }
  if {$inside} {
    foreach cell $group {
      $strip addInst $cell
    }
    incr groups
    incr joined [llength $group]
  }
}
puts "top floorplan: $members cells of the port register slices, $port_cells cells on stream port nets, $fifo_cells cells of the FIFOs' fab_clk side and $joined cells of synthesis in $groups groups in the south strip"
