# core clock at the tester rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift held by the tester
# scan_en selects the scan input of every flop, and test_mode keeps the memories disabled
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# port drive and load
# the timing views are written without a driving cell, because write_timing_model
# would add its delay to every arc of the view
if {![info exists ::env(SLICE_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every other port at half the period
set_input_delay {*}$core -max 5000 [get_ports {rst_n in_valid in_kind[*] in_data[*] out_ready scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n in_valid in_kind[*] in_data[*] out_ready scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {in_ready out_valid out_last out_data[*] st_idle scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {in_ready out_valid out_last out_data[*] st_idle scan_out[*]}]
