# Scan enable tree of either level. The functional constraints hold scan_en at
# 0, so repair sees no slew behind it and builds whatever its fanout rules
# give: 15 levels and 1,355 buffers in the slice of s20, 30 levels at the top
# of t29, with SE pins at 324.8 ps of slew at SS against 320 in s21. The tree
# is built here from the placement instead: leaf buffers over clusters of
# nearby SE pins, and above them buffers of at most four branches each, split
# along the longer side of their region.

set scan_enable_leaf_pins   24
set scan_enable_leaf_span   40.0
set scan_enable_leaf_cell   BUFx4f_ASAP7_75t_R
set scan_enable_branch_cell BUFx8_ASAP7_75t_R
set scan_enable_root_cell   BUFx12f_ASAP7_75t_R

# loads of a net other than its driver, as {iterm x y}
proc scan_enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set xy [$iterm getAvgXY]
    if {[lindex $xy 0] == 0} {
      set box [[$iterm getInst] getBBox]
      set xy [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend loads [list $iterm [lindex $xy 1] [lindex $xy 2]]
  }
  return $loads
}

# every buffer and inverter behind scan_en, and the sinks below them
proc scan_enable_walk {net inverted} {
  upvar 1 cells cells sinks sinks
  foreach load [scan_enable_loads $net] {
    set iterm [lindex $load 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      set flip [regexp {^INV} $master]
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          scan_enable_walk [$out getNet] [expr {$inverted ^ $flip}]
        }
      }
    } else {
      if {$inverted} {
        error "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
      }
      lappend sinks $load
    }
  }
}

# centre of a list of {item x y}
proc scan_enable_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# half perimeter of the points' bounding box, in um
proc scan_enable_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                 ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# two halves at the median of the longer side
proc scan_enable_split {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A buffer goes where the standard-cell load nearest to the group's centre
# stands, so that legalising moves it little, also at the top where a
# group's centre can fall inside a slice.
proc scan_enable_site {points} {
  lassign [scan_enable_centre $points] cx cy
  set best {}
  set best_distance -1
  foreach point $points {
    set inst [[lindex $point 0] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list [lindex $point 1] [lindex $point 2]]
    }
  }
  if {$best eq {}} {
    set best [list [expr {int($cx)}] [expr {int($cy)}]]
  }
  return $best
}

proc scan_enable_buffer {cell points} {
  global scan_enable_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set index [incr scan_enable_count]
  set inst [odb::dbInst_create $block $master scan_enable_buffer_$index]
  set net [odb::dbNet_create $block scan_enable_net_$index]
  lassign [scan_enable_site $points] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach point $points {
    [lindex $point 0] connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

# Groups are halved until they are small and close enough for one leaf
# buffer. Every second halving above the leaves gets a buffer, so that no
# buffer drives more than four branches.
proc scan_enable_group {points depth} {
  global scan_enable_leaf_pins scan_enable_leaf_span scan_enable_leaf_cell scan_enable_branch_cell
  if {[llength $points] <= $scan_enable_leaf_pins && [scan_enable_span $points] <= $scan_enable_leaf_span} {
    return [list [scan_enable_buffer $scan_enable_leaf_cell $points]]
  }
  set branches {}
  foreach half [scan_enable_split $points] {
    lappend branches {*}[scan_enable_group $half [expr {$depth + 1}]]
  }
  if {$depth % 2 == 1} {
    return $branches
  }
  return [list [scan_enable_buffer $scan_enable_branch_cell $branches]]
}

proc scan_enable_build {} {
  global scan_enable_count scan_enable_root_cell
  set block [ord::get_db_block]
  set port [$block findNet scan_en]

  set cells {}
  set sinks {}
  scan_enable_walk $port 0
  set removed [llength $cells]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      $iterm disconnect
      if {$net ne $port && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }

  set scan_enable_count 0
  set top [scan_enable_group $sinks 0]
  set root [scan_enable_buffer $scan_enable_root_cell $top]
  [lindex $root 0] connect $port

  # Timing repair sees the tree as constant under the functional case
  # analysis, and at the top of t30 it took 826 of its 1,427 buffers out at the
  # clock tree stage.
  foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  global_connect
  puts [format "scan enable tree: %d sinks, %d buffers removed, %d placed" \
    [llength $sinks] $removed $scan_enable_count]
}

# With the case analysis lifted, repair sees the tree's slew. A margin keeps
# the sign-off's extraction, with its own RC, under the limit.
proc scan_enable_repair {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

# slew, capacitance and fanout behind scan_en, case analysis lifted
proc scan_enable_report {} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout
  set_case_analysis 0 [get_ports scan_en]
}
