# Stitch the scan chains by place, after the first global placement. Each
# clock domain gets its own chains. SCAN_CHAINS lists domain:first:count, where
# domain is the clock port, first the lowest scan port bit and count the
# number of chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach name {CLK A} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return [$bterm getNet]
}

# flops in rows of 5 um, row after row in the given order, turning at each end
proc snake {flops direction} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / 5.0)}] $flop
  }
  set order {}
  set turn 0
  foreach row [lsort -integer $direction [dict keys $rows]] {
    set line [lsort -real -index 1 [dict get $rows $row]]
    if {$turn} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set turn [expr {!$turn}]
  }
  return $order
}

# Flops behind one clock gate follow each other in the chain, in the order of
# the gate's first flop. Stitched by place alone, two of three shift steps at
# the top of t29 went from one gate's branch of the tree to another's, and
# their skew took 13,000 of its 18,900 hold buffers.
proc by_gate {order} {
  set first [dict create]
  set keyed {}
  set index 0
  foreach flop $order {
    set gate [[[lindex $flop 0] findITerm CLK] getNet]
    set name [expr {$gate eq "NULL" ? "" : [$gate getName]}]
    if {![dict exists $first $name]} {
      dict set first $name $index
    }
    lappend keyed [list [dict get $first $name] $flop]
    incr index
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] domain first count
  if {![dict exists $flops $domain]} {
    error "scan stitch: no scan flops on $domain"
  }
  set members [lsort -real -index 1 [dict get $flops $domain]]
  set total [llength $members]
  puts "scan stitch: $total flops on $domain in $count chains"

  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [expr {$first + $chain}]
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set column [lrange $members $from $to]

    # Each chain runs north through the west half of its column and back south
    # through the east half, in rows of 5 um, so that both ends lie near the
    # scan pins on the south edge.
    set middle [lindex [lsort -real [lmap flop $column {lindex $flop 1}]] [expr {[llength $column] / 2}]]
    set west {}
    set east {}
    foreach flop $column {
      if {[lindex $flop 1] < $middle} {
        lappend west $flop
      } else {
        lappend east $flop
      }
    }
    set order [concat [by_gate [snake $west -increasing]] [by_gate [snake $east -decreasing]]]

    set previous [port_net scan_in\[$bit\]]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the tie cell that held the output in the netlist gives way to a buffer
    set out [port_net scan_out\[$bit\]]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          set used 0
          foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
    set drive [odb::dbInst_create $block $buffer scan_out_buffer_$bit]
    [$drive findITerm A] connect $previous
    [$drive findITerm Y] connect $out
    puts "scan stitch: chain $bit holds [llength $order] flops"
  }
}

global_connect
