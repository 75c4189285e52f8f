create_clock -name core_clk -period 11.111 [get_ports core_clk]
set_clock_uncertainty -setup 0.33 [get_clocks core_clk]
