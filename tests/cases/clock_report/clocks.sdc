create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name ctl_clk -period 22.222 [get_ports ctl_clk]

# a limit that both small trees meet, so that the report also judges clock-pin slew
set_max_transition -clock_path 0.5 [get_clocks {core_clk ctl_clk}]
