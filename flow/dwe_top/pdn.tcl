# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]

# The M7 pairs stand at a fixed pitch with one pair on each slice's vertical
# centre line. The slice pitch (slice width plus channel) is a whole number of
# M7 pitches, so every copy, however turned, meets the same straps.
set slice [[$block findInst u_slice0] getMaster]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set m7_pitch [expr {($slice_width + $::env(SLICE_CHANNEL)) / double($::env(SLICE_M7_PAIRS))}]
set m7_width 0.544
set m7_spacing 0.256
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_offset [expr {fmod($slice_width / 2 - $m7_pair / 2, $m7_pitch)}]
puts [format "top grid: M7 pairs every %.3f um from %.3f um" $m7_pitch $m7_offset]

# standard cells: M1 and M2 rails, M5 and M6 straps; M7 straps, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 27.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {2 * $m7_pitch}] -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's stock V6 arrays break the cut spacing rule; the pitch keeps them apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# the same for V8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices take their supply from their M6 straps under the M7 pairs
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dwe_slice \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# reorder banks take theirs from the M5 straps over their M4 pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}
