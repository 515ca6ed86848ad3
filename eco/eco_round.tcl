# timing ECO round on a routed level
# env: ECO_START_ODB ECO_START_SPEF ECO_SIGNOFF_SPEF_DIR ECO_SDC ECO_RESULTS ECO_REPORTS
#      ECO_BUDGET_PCT ECO_SLVT_PCT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_BUFFER_PCT
#      ECO_UTILIZATION_GROWTH

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# parasitics of the start: the flow's SPEF, or sign-off's own extraction
proc read_parasitics {kind} {
  foreach corner $::env(CORNERS) {
    if {$kind eq "signoff"} {
      read_spef -corner $corner $::env(ECO_SIGNOFF_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
    } else {
      read_spef -corner $corner $::env(ECO_START_SPEF)
    }
  }
}
set kinds flow
if {[env_var_exists_and_non_empty ECO_SIGNOFF_SPEF_DIR]} {
  set kinds {signoff flow}
}
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
# the layout tool's own settings for the round's repairs
if {[env_var_exists_and_non_empty ECO_REPAIR_TCL]} {
  source $::env(ECO_REPAIR_TCL)
}

set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
set summary [open $reports/eco_summary.txt w]

proc slack_ps {corner kind} {
  return [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}

proc tns_ps {corner kind} {
  return [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $kind]}]]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc record {key value} {
  global summary
  puts $summary "$key $value"
  puts "eco: $key $value"
}

# start state: standard cells, macros and the power grid
set start_cells [dict create]
set start_macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set where [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$master isBlock]} {
    dict set start_macros [$inst getName] [list {*}$where [$inst getPlacementStatus]]
  } elseif {![physical_only $master]} {
    dict set start_cells [$inst getName] $where
  }
}

# Every shape of each supply net: layer, rectangle and, for a via, its name.
# The slice's grid shares M1, M2, M5 and M6 with signals, so sign-off's
# frozen layers cannot hold it there; the round compares these lists
# before and after instead.
proc grid_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set list {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set what "via [$via getName]"
        } else {
          set what "[[$box getTechLayer] getName]"
        }
        lappend list [list $what [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
    dict set shapes [$net getName] [lsort $list]
  }
  return $shapes
}
set start_grid [grid_shapes $block]

# how many entries of list a are not in list b
proc missing_count {a b} {
  set seen [dict create]
  foreach item $b {
    dict set seen $item 1
  }
  set count 0
  foreach item $a {
    if {![dict exists $seen $item]} {
      incr count
    }
  }
  return $count
}

# terminals of each signal net, to find the wires that must go
proc net_terminals {block} {
  set terminals [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}
set start_terminals [net_terminals $block]

# room for the round: the start's utilization and a few points more
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set start_utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set max_utilization [format %.1f [expr {$start_utilization + $::env(ECO_UTILIZATION_GROWTH)}]]
record start_utilization_pct [format %.1f $start_utilization]
record max_utilization_pct $max_utilization

set cells [dict size $start_cells]
set budget [expr {int($::env(ECO_BUDGET_PCT) * $cells / 100.0)}]
record cells $cells
record budget_cells $budget
foreach kind $kinds {
  read_parasitics $kind
  foreach corner $::env(CORNERS) {
    record start_${kind}_${corner}_setup_wns_ps [slack_ps $corner max]
    record start_${kind}_${corner}_setup_tns_ps [tns_ps $corner max]
    record start_${kind}_${corner}_hold_wns_ps [slack_ps $corner min]
  }
}

# Changes against the start, by kind. A cell that is resized and moved counts
# under both, as sign-off's figures count it.
proc changes {} {
  global start_cells
  return [changes_from $start_cells]
}

# the same against another state of the cells (name: master x y orient)
proc changes_from {reference} {
  global block
  set start_cells $reference
  set seen [dict create]
  set result [dict create added {} removed {} resized {} moved {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $start_cells $name]} {
      dict lappend result added $name
      continue
    }
    lassign [dict get $start_cells $name] start_master x y orient
    if {[$master getName] ne $start_master} {
      dict lappend result resized $name
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict lappend result moved $name
    }
  }
  dict for {name where} $start_cells {
    if {![dict exists $seen $name]} {
      dict lappend result removed $name
    }
  }
  return $result
}

proc touched_count {result} {
  set total 0
  foreach kind {added removed resized moved} {
    incr total [llength [dict get $result $kind]]
  }
  return $total
}

# repair
remove_fillers
global_route -start_incremental

# The functional constraints hold scan_en at 0, so the timer gives the scan
# enable tree no slew and the repairs pass it by. It is repaired first with
# the case analysis lifted, as sign-off times it in the shift mode; its
# buffers can slow other paths, which the setup repair then sees.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]

# Logic rebuilds would break the frozen logic, so pins and cones stay as they
# are; near misses are left to sizing and buffers, not to the clock tree.
# Sign-off's extraction and the flow's, which flat timing reads, disagree by
# up to 30 ps on some paths in either direction, so setup is repaired on each
# in turn and once more on the first.
foreach kind [concat $kinds [lindex $kinds 0]] {
  read_parasitics $kind
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_last_gasp \
    -max_utilization $max_utilization -verbose
}

set after_setup [touched_count [changes]]
record touched_after_setup $after_setup

# Hold repair also pads ends that already meet the margin, so its buffers are
# held to ECO_HOLD_BUFFER_PCT of the cells, and to two thirds of what the
# setup repair left of the budget, since it also resizes cells. The cap counts
# against every instance of the block, taps and macros too.
set spare [expr {min(int($::env(ECO_HOLD_BUFFER_PCT) * $cells / 100.0), int(2 * ($budget - $after_setup) / 3))}]
set buffer_percent [format %.3f [expr {100.0 * max(0, $spare) / [llength [$block getInsts]]}]]
record hold_buffer_percent $buffer_percent
# the level's own hold margin, unless the round is given one
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
record hold_margin_ps $hold_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent -warn_on_max_buffer_count \
  -max_utilization $max_utilization -verbose

# the cells as they stand (name: master x y orient), for the changes of one pass
proc cell_states {} {
  global block
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Only the cells that the repairs added or resized are legalized. A start
# cell that a repair moved without resizing it goes back to its start site,
# and every other cell is locked where it stands, or the placer would shift
# whole rows around each change. Returns the number of cells put back.
proc legalize {} {
  global block start_cells
  set change [changes]
  set movable [dict create]
  foreach name [concat [dict get $change added] [dict get $change resized]] {
    dict set movable $name 1
  }
  set restored 0
  foreach name [dict get $change moved] {
    if {[dict exists $movable $name]} continue
    lassign [dict get $start_cells $name] start_master x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $restored
}

# Removes the wires of nets whose terminals changed or moved since the given
# state of the cells and of the nets' terminals; returns their number.
proc unroute_changed {cells_before terminals_before} {
  global block
  set change [changes_from $cells_before]
  set shifted [dict create]
  foreach name [concat [dict get $change added] [dict get $change resized] [dict get $change moved]] {
    dict set shifted $name 1
  }
  set rerouted 0
  dict for {name terminals} [net_terminals $block] {
    set stale [expr {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terminals}]
    if {!$stale} {
      foreach terminal $terminals {
        if {[dict exists $shifted [lindex [split $terminal /] 0]]} {
          set stale 1
          break
        }
      }
    }
    if {!$stale} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  return $rerouted
}

# detailed route of the unrouted wires, fillers and supply connections
proc route_and_fill {} {
  global reports
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

record cells_restored [legalize]

record nets_rerouted [unroute_changed $start_cells $start_terminals]
global_route -end_incremental
route_and_fill

# The repairs above time the nets that they change on estimates, while the
# level's timing views are written on the flow's extraction of the result,
# and the top's sign-off holds the bin's period against the slice view's
# minimum period. So the routed result is extracted as the flow's final
# report does it, and while setup or hold misses there, another pass repairs
# it on that extraction, up to ECO_ROUTED_PASSES passes, each legalized and
# routed as above. The last extraction's figures are recorded (routed*).
define_process_corner -ext_model_index 0 X
proc routed_timing {} {
  global results
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/eco_routed.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/eco_routed.spef
  }
}
# the kinds of check (setup, hold) that miss at some corner
proc routed_misses {pass} {
  set misses {}
  foreach corner $::env(CORNERS) {
    foreach {kind name} {max setup min hold} {
      set slack [slack_ps $corner $kind]
      record routed${pass}_${corner}_${name}_wns_ps $slack
      if {$slack < 0 && $name ni $misses} {
        lappend misses $name
      }
    }
  }
  return $misses
}
set passes $::env(ECO_ROUTED_PASSES)
for {set pass 1} {1} {incr pass} {
  routed_timing
  set misses [routed_misses $pass]
  if {[llength $misses] == 0 || $pass > $passes} break
  set cells_before [cell_states]
  set terminals_before [net_terminals $block]
  remove_fillers
  global_route -start_incremental
  # each repair only where its check misses: hold repair pads ends that
  # meet its margin too, which here only adds cells
  if {"setup" in $misses} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_last_gasp \
      -max_utilization $max_utilization -verbose
  }
  if {"hold" in $misses} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent -warn_on_max_buffer_count \
      -max_utilization $max_utilization -verbose
  }
  record routed${pass}_cells_restored [legalize]
  record routed${pass}_nets_rerouted [unroute_changed $cells_before $terminals_before]
  global_route -end_incremental
  route_and_fill
}
record routed_passes [expr {$pass - 1}]
set routed_setup_ps [slack_ps [lindex $::env(CORNERS) 0] max]
record routed_setup_wns_ps $routed_setup_ps

# a self-test's bad input: a script that changes the layout after the
# legalization and the route, which the checks below must catch (tests/cases/eco-round)
if {[env_var_exists_and_non_empty ECO_TEST_HOOK]} {
  source $::env(ECO_TEST_HOOK)
}

# figures of the round
set change [changes]
set touched [touched_count $change]
foreach kind {added removed resized moved} {
  record cells_$kind [llength [dict get $change $kind]]
}
record touched_cells $touched
record touched_pct [format %.2f [expr {100.0 * $touched / $cells}]]

set count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr count
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [format %.2f [expr {100.0 * $slvt / $count}]]
record slvt_pct $slvt_pct

set faults {}
set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set handle [open $reports/eco_route_drc.rpt]
  set violations [regexp -all -line {violation type} [read $handle]]
  close $handle
} else {
  lappend faults "no report of the detailed router"
}
record drc_violations $violations

# frozen parts: macros where they stood, the grid untouched
dict for {name where} $start_macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "macro $name removed"
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne $where} {
    lappend faults "macro $name moved: $where to $now"
  }
}
set end_grid [grid_shapes $block]
dict for {net shapes} $start_grid {
  if {![dict exists $end_grid $net]} {
    lappend faults "supply net $net removed"
  } elseif {[dict get $end_grid $net] ne $shapes} {
    set lost [missing_count $shapes [dict get $end_grid $net]]
    set gained [missing_count [dict get $end_grid $net] $shapes]
    lappend faults "power grid shapes of $net changed: $lost of [llength $shapes] gone, $gained new"
  }
}
foreach net [dict keys $end_grid] {
  if {![dict exists $start_grid $net]} {
    lappend faults "supply net $net added"
  }
}
record grid_shapes [tcl::mathop::+ {*}[lmap {net shapes} $start_grid {llength $shapes}]]
# placement: only added and resized cells may stand elsewhere than at the start
set moved_resized {}
foreach name [dict get $change moved] {
  if {[lsearch -exact [dict get $change resized] $name] >= 0} {
    lappend moved_resized $name
  } else {
    lappend faults "start cell $name moved without being resized"
  }
}
record moved_resized [list [lsort $moved_resized]]
record removed [list [lsort [dict get $change removed]]]
if {$touched > $budget} {
  lappend faults "$touched touched cells over the budget of $budget"
}
if {$slvt_pct > $::env(ECO_SLVT_PCT)} {
  lappend faults "SLVT share $slvt_pct% over $::env(ECO_SLVT_PCT)%"
}
if {$violations > 0} {
  lappend faults "$violations routing violations"
}
if {![design_is_routed]} {
  lappend faults "unrouted nets"
}
foreach fault $faults {
  record fault [list $fault]
}
close $summary

# The database is written only for a round within its limits, so that the
# stages after it never start from a failed one.
if {[llength $faults] > 0} {
  puts "eco: FAIL"
  exit 1
}
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc
puts "eco: PASS"
