# Every pin stands on the south edge, which faces the spine at the top. The
# input word comes in at the east end, next to the band-row memories, and the
# results leave at the west end, next to the vertical pass.

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]

set east_from [expr {$width - 95}]
set east_to [expr {$width - 5}]
set_io_pin_constraint -region bottom:$east_from-$east_to \
  -pin_names [ports_matching {in_valid in_ready in_kind* in_data*}]

set_io_pin_constraint -region bottom:5-60 \
  -pin_names [ports_matching {out_* st_idle}]

set middle_from [expr {$width / 2 - 30}]
set middle_to [expr {$width / 2 + 30}]
set_io_pin_constraint -region bottom:$middle_from-$middle_to \
  -pin_names [ports_matching {core_clk rst_n scan_* test_mode}]
