# core clock of the 1.47 GHz bin
# The base constraints are read first and the clock is then defined again
# under its own name, which keeps every budget and case analysis that refers
# to it. A timer may drop a redefined clock's uncertainty, so it is set again.
source [file join [file dirname [info script]] dwe_top_func.sdc]
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
