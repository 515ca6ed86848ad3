# Every pin of the top stands on the south edge, toward the fabric. The
# ingress stream enters west of the corridor between the south slices and the
# egress stream leaves east of it. s_axis_tready and m_axis_tvalid stand next
# to fab_rst_n in the middle, because the reset closes them without a clock
# edge and that path has 150 ps from pin to pin.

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
set middle [expr {$width / 2}]

set west_from [expr {$middle - 250}]
set west_to [expr {$middle - 20}]
set_io_pin_constraint -region bottom:$west_from-$west_to \
  -pin_names [ports_matching {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]

set east_from [expr {$middle + 20}]
set east_to [expr {$middle + 250}]
set_io_pin_constraint -region bottom:$east_from-$east_to \
  -pin_names [ports_matching {m_axis_tdata* m_axis_tready m_axis_tlast m_axis_tuser*}]

set middle_from [expr {$middle - 20}]
set middle_to [expr {$middle + 20}]
set_io_pin_constraint -region bottom:$middle_from-$middle_to \
  -pin_names [ports_matching {core_clk core_rst_n fab_clk fab_rst_n scan_en test_mode s_axis_tready m_axis_tvalid}]

set_io_pin_constraint -region bottom:* -pin_names [ports_matching {scan_in* scan_out*}]
