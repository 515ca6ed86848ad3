# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps, supply pins on M6
# The M6 pairs are centred on the slice's horizontal centre line and the M5
# pairs on its vertical one, so that the top's M7 straps meet the same grid
# whichever way a copy is turned. The top feeds the pins only where its M7
# pairs cross them, so the pitches are set for the drop along the M6 straps
# and for the clock buffers in the channels between memories.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set m6_pitch 5.4
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {fmod($core_height / 2 - $m6_pair / 2, $m6_pitch)}]
set m5_pitch 1.8
set m5_pair [expr {2 * 0.12 + 0.072}]
set m5_offset [expr {fmod($core_width / 2 - $m5_pair / 2, $m5_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories take their supply from dense M5 straps over their M4 pins; a
# corner-turn bank draws about 9 mW on 8.4 um of width
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {1.08 1.08 1.08 1.08} -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}


