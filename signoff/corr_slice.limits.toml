kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

# clocks by mode
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

# interface budgets
[[timing.port]]
name = "samp_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# one cross-spectrum frame every 512 core cycles
[[goal]]
figure = "bench_frame_cycles"
max = 512

# outline fixed at RTL freeze: 5,015.84 by 1,253.92 um, 4:1 at 44% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6289463
