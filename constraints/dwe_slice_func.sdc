# core clock
create_clock -name core_clk -period 703 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional use holds test_mode low, which enables the memories
set_case_analysis 0 [get_ports test_mode]
# and scan_en low, so scan inputs and the clock gates' test enables are not timed
set_case_analysis 0 [get_ports scan_en]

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

# distributor and reorder bank side
set_input_delay {*}$core -max 140 [get_ports {in_valid in_kind[*] in_data[*] out_ready}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_kind[*] in_data[*] out_ready}]
set_output_delay {*}$core -max 140 [get_ports {in_ready out_valid out_last out_data[*] st_idle}]
set_output_delay {*}$core -min 0 [get_ports {in_ready out_valid out_last out_data[*] st_idle}]

# reset from the top synchronizer
set_input_delay {*}$core -max 140 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# test ports
set_input_delay {*}$core -max 140 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 140 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
