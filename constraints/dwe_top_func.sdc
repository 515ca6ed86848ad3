# clocks
create_clock -name core_clk -period 703 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# functional use holds test_mode low, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# and scan_en low, so scan inputs and the clock gates' test enables are not timed
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the reorder banks have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drive and load
# the timing views are written without a driving cell, because write_timing_model
# would add its delay to every arc of the view
if {![info exists ::env(TOP_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set fab [at_mean_arrival fab_clk]
set core [at_mean_arrival core_clk]

# ingress stream
set_input_delay {*}$fab -max 500 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$fab -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_output_delay {*}$fab -max 450 [get_ports s_axis_tready]
set_output_delay {*}$fab -min 0 [get_ports s_axis_tready]

# egress stream
set_output_delay {*}$fab -max 450 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$fab -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$fab -max 500 [get_ports m_axis_tready]
set_input_delay {*}$fab -min 0 [get_ports m_axis_tready]

# scan ports, chains 36 and 37 on the fabric clock
# Nothing samples a scan path while scan_en is low, so these ports get a token
# 35 ps outside and nearly the whole period is left to the wires across the die.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_scan_in [get_ports scan_in\[$bit\]]
  lappend core_scan_out [get_ports scan_out\[$bit\]]
}
set_input_delay {*}$core -max 35 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 35 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max 35 [get_ports {scan_in[36] scan_in[37]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[36] scan_in[37]}]
set_output_delay {*}$fab -max 35 [get_ports {scan_out[36] scan_out[37]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[36] scan_out[37]}]

# resets
# Both resets assert asynchronously and are released through reset_sync, so
# their paths get a bound instead of a clock. fab_rst_n also closes the ports
# at once through port_gate, a path to s_axis_tready and m_axis_tvalid.
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# clock crossings, first stages of the synchronizers on each side
set fab_side [get_pins {u_ingress_fifo.u_read_pointer_sync.meta*/D u_egress_fifo.u_write_pointer_sync.meta*/D u_port_gate.u_request_sync.meta*/D u_port_gate.u_held_sync.meta*/D}]
set core_side [get_pins {u_ingress_fifo.u_write_pointer_sync.meta*/D u_egress_fifo.u_read_pointer_sync.meta*/D u_port_gate.u_closed_sync.meta*/D}]
# The first stage of each synchronizer takes the Gray pointers of both FIFOs
# and the reset handshake of port_gate from the other clock. The bound keeps
# each within one period of the faster clock. Its own reset stays timed.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $fab_side
# the same bound toward the core side
set_max_delay 600 -ignore_clock_latency -from [get_clocks fab_clk] -to $core_side
# the synchronizer resolves any timing, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to $fab_side
# nor on the core side
set_false_path -hold -from [get_clocks fab_clk] -to $core_side

# A FIFO entry is read only after its write pointer has crossed, so its data
# must arrive no later than the pointer does.
set_max_delay 600 -ignore_clock_latency -from [get_pins {u_*_fifo.g_entry*.stored*/CLK}] -to [get_pins {u_*_fifo.read_data*/D}]
# the entry is stable for two read clocks before it is read, so no hold check
set_false_path -hold -from [get_pins {u_*_fifo.g_entry*.stored*/CLK}] -to [get_pins {u_*_fifo.read_data*/D}]
