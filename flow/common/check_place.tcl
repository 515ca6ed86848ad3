source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CHECK_DEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
  set source $::env(CHECK_ODB)
}
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "check-place: FAIL $what"
}

proc microns {box} {
  global dbu
  format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }]
}

# macros inside the die, on the grid, apart from each other and from cells
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] at [microns $box] leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 1 && ($x % $grid || $y % $grid)} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}

proc overlap {a b} {
  expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    if {[overlap [$first getBBox] [$second getBBox]]} {
      fail "macros [$first getName] and [$second getName] overlap at [microns [$first getBBox]]"
    }
  }
}

set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
    continue
  }
  foreach macro $macros {
    if {[overlap [$inst getBBox] [$macro getBBox]]} {
      incr covered
      if {$covered <= 10} {
        fail "cell [$inst getName] overlaps macro [$macro getName]"
      }
    }
  }
}
if {$covered > 10} {
  fail "[expr {$covered - 10}] more cells overlap macros"
}

# legal rows and sites, no overlaps among cells
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# every supply pin on its net, each net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

# every endpoint constrained
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
if {[string trim $report] ne ""} {
  puts $report
}
foreach line [split $report \n] {
  if {[regexp -nocase {^warning} $line]} {
    fail "check_setup: [string trim $line]"
  }
}

if {[llength $failures]} {
  puts "check-place $::env(DESIGN_NAME): FAIL, [llength $failures] faults in $source"
  exit 1
}
puts "check-place $::env(DESIGN_NAME): PASS, placement, macros, supply pins, grid of VDD and VSS, constraints in $source"
