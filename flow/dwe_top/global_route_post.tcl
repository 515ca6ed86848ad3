# scan enable tree, once more on the global routes
# The functional constraints hold scan_en at 0, so the timer gives the nets
# behind it no slew and the stage's repair passes them by. With the case
# analysis lifted, t23's final layout had SE pins up to 353 ps at SS in
# sign-off, against 320.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
