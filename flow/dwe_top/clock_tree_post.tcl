source [file join [file dirname [info script]] .. common clock_tree_post.tcl]

# scan enable tree
# The functional constraints hold scan_en at 0, and repair then leaves the
# nets behind it alone, while sign-off judges their slew in both modes: in
# t23, 43 scan enable pins behind a BUFx2 with 42 loads came to 353 ps at SS,
# against 320. The tree is repaired here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
