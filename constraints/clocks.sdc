# ctl_clk is divided from core_clk on the chip and their rising edges coincide, so the two are timed together with
# no clock groups
create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name ctl_clk -period 22.222 [get_ports ctl_clk]

set_clock_uncertainty -setup 0.33 [get_clocks {core_clk ctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ctl_clk}]

# the chip allows the two clock pins a phase window of 0.3 ns, added on top between the clocks
set_clock_uncertainty -setup 0.63 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.63 -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks ctl_clk] -to [get_clocks core_clk]
