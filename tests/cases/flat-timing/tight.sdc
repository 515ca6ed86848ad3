# a core clock of 300 ps, which no path through a slice meets
create_clock -name core_clk -period 300 [get_ports core_clk]
