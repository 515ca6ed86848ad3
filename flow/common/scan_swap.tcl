# Replace every plain flip-flop by its scan twin under the same name. ASAP7's
# SDFH has only QN, as DFFHQN has, so D, CLK and QN keep their nets. The scan
# inputs are joined by scan_stitch.tcl once the flops have a place. swapMaster
# refuses masters with more pins, so each flop is made anew.

set block [ord::get_db_block]
set db [ord::get_db]

set skip {}
if {[info exists ::env(SCAN_SKIP)]} {
  set skip $::env(SCAN_SKIP)
}

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
  if {$skip ne "" && [regexp $skip [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# left over plain flops would miss the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && !($skip ne "" && [regexp $skip [$inst getName]])} {
    error "scan swap: [$inst getName] ($master) has no scan twin"
  }
}
