# hold and the scan enable tree, once more on the global routes
estimate_parasitics -global_routing
global_route -start_incremental

# The stage's own hold repair stops at its buffer limit (RSZ-0508) with scan
# shift paths of the top still under the margin; t25 ended 3.4 ps short at
# FF. This round may add more buffers.
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose

# The functional constraints hold scan_en at 0, so the timer gives the nets
# behind it no slew and the stage's repair passes them by. With the case
# analysis lifted, t23's final layout had SE pins up to 353 ps at SS in
# sign-off, against 320.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
