# clock of the two-flop case
create_clock -name core_clk -period 703 [get_ports core_clk]
