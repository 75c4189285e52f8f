create_clock -name core_clk -period 11.111 [get_ports core_clk]
