related_clocks = [["core_clk", "ctl_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# while the chains shift, every other port is timed against scan_clk with at least the sample stream's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr*", "u_*.u_macro/wmask*"]
reason = "the kit's Liberty limits the SRAM address and mask pins to 0.04 ns, which no cell meets at the slow corner. A register stands at each pin, and the pins are held to the design's limit in the SDC."

# macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
stages = 2
modes = ["func"]
reason = "the port is sampled by the core domain's own synchronizer, whose stage 2 feeds the rest of the 4-stage chain and the control domain"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
stages = 2
modes = ["func"]
reason = "the port is sampled by the control domain's own synchronizer, whose stage 2 feeds the third stage"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in test mode both reset ports bypass their synchronizers and reach the registers directly. They stay released while the chains shift."

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, the eight chains and their lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the control clock's tree to the core clock's"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the AXI4-Lite slave decodes word addresses, so the two byte-offset bits are not read"

# power
[power]
workload = "test=workload"
# feed points at both ends of every met5 strap, 0.8 um inside the short edges, printed by scripts/power_sources.py
# from the placed DEF. They move with the outline.
sources.VPWR = [
    ["met5", 0.80, 32.64], ["met5", 5015.04, 32.64], ["met5", 0.80, 59.84], ["met5", 5015.04, 59.84],
    ["met5", 0.80, 87.04], ["met5", 5015.04, 87.04], ["met5", 0.80, 114.24], ["met5", 5015.04, 114.24],
    ["met5", 0.80, 141.44], ["met5", 5015.04, 141.44], ["met5", 0.80, 168.64], ["met5", 5015.04, 168.64],
    ["met5", 0.80, 195.84], ["met5", 5015.04, 195.84], ["met5", 0.80, 223.04], ["met5", 5015.04, 223.04],
    ["met5", 0.80, 250.24], ["met5", 5015.04, 250.24], ["met5", 0.80, 277.44], ["met5", 5015.04, 277.44],
    ["met5", 0.80, 304.64], ["met5", 5015.04, 304.64], ["met5", 0.80, 331.84], ["met5", 5015.04, 331.84],
    ["met5", 0.80, 359.04], ["met5", 5015.04, 359.04], ["met5", 0.80, 386.24], ["met5", 5015.04, 386.24],
    ["met5", 0.80, 413.44], ["met5", 5015.04, 413.44], ["met5", 0.80, 440.64], ["met5", 5015.04, 440.64],
    ["met5", 0.80, 467.84], ["met5", 5015.04, 467.84], ["met5", 0.80, 495.04], ["met5", 5015.04, 495.04],
    ["met5", 0.80, 522.24], ["met5", 5015.04, 522.24], ["met5", 0.80, 549.44], ["met5", 5015.04, 549.44],
    ["met5", 0.80, 576.64], ["met5", 5015.04, 576.64], ["met5", 0.80, 603.84], ["met5", 5015.04, 603.84],
    ["met5", 0.80, 631.04], ["met5", 5015.04, 631.04], ["met5", 0.80, 658.24], ["met5", 5015.04, 658.24],
    ["met5", 0.80, 685.44], ["met5", 5015.04, 685.44], ["met5", 0.80, 712.64], ["met5", 5015.04, 712.64],
    ["met5", 0.80, 739.84], ["met5", 5015.04, 739.84], ["met5", 0.80, 767.04], ["met5", 5015.04, 767.04],
    ["met5", 0.80, 794.24], ["met5", 5015.04, 794.24], ["met5", 0.80, 821.44], ["met5", 5015.04, 821.44],
    ["met5", 0.80, 848.64], ["met5", 5015.04, 848.64], ["met5", 0.80, 875.84], ["met5", 5015.04, 875.84],
    ["met5", 0.80, 903.04], ["met5", 5015.04, 903.04], ["met5", 0.80, 930.24], ["met5", 5015.04, 930.24],
    ["met5", 0.80, 957.44], ["met5", 5015.04, 957.44], ["met5", 0.80, 984.64], ["met5", 5015.04, 984.64],
    ["met5", 0.80, 1011.84], ["met5", 5015.04, 1011.84], ["met5", 0.80, 1039.04], ["met5", 5015.04, 1039.04],
    ["met5", 0.80, 1066.24], ["met5", 5015.04, 1066.24], ["met5", 0.80, 1093.44], ["met5", 5015.04, 1093.44],
    ["met5", 0.80, 1120.64], ["met5", 5015.04, 1120.64], ["met5", 0.80, 1147.84], ["met5", 5015.04, 1147.84],
    ["met5", 0.80, 1175.04], ["met5", 5015.04, 1175.04], ["met5", 0.80, 1202.24], ["met5", 5015.04, 1202.24],
    ["met5", 0.80, 1229.44], ["met5", 5015.04, 1229.44],
]
sources.VGND = [
    ["met5", 0.80, 19.04], ["met5", 5015.04, 19.04], ["met5", 0.80, 46.24], ["met5", 5015.04, 46.24],
    ["met5", 0.80, 73.44], ["met5", 5015.04, 73.44], ["met5", 0.80, 100.64], ["met5", 5015.04, 100.64],
    ["met5", 0.80, 127.84], ["met5", 5015.04, 127.84], ["met5", 0.80, 155.04], ["met5", 5015.04, 155.04],
    ["met5", 0.80, 182.24], ["met5", 5015.04, 182.24], ["met5", 0.80, 209.44], ["met5", 5015.04, 209.44],
    ["met5", 0.80, 236.64], ["met5", 5015.04, 236.64], ["met5", 0.80, 263.84], ["met5", 5015.04, 263.84],
    ["met5", 0.80, 291.04], ["met5", 5015.04, 291.04], ["met5", 0.80, 318.24], ["met5", 5015.04, 318.24],
    ["met5", 0.80, 345.44], ["met5", 5015.04, 345.44], ["met5", 0.80, 372.64], ["met5", 5015.04, 372.64],
    ["met5", 0.80, 399.84], ["met5", 5015.04, 399.84], ["met5", 0.80, 427.04], ["met5", 5015.04, 427.04],
    ["met5", 0.80, 454.24], ["met5", 5015.04, 454.24], ["met5", 0.80, 481.44], ["met5", 5015.04, 481.44],
    ["met5", 0.80, 508.64], ["met5", 5015.04, 508.64], ["met5", 0.80, 535.84], ["met5", 5015.04, 535.84],
    ["met5", 0.80, 563.04], ["met5", 5015.04, 563.04], ["met5", 0.80, 590.24], ["met5", 5015.04, 590.24],
    ["met5", 0.80, 617.44], ["met5", 5015.04, 617.44], ["met5", 0.80, 644.64], ["met5", 5015.04, 644.64],
    ["met5", 0.80, 671.84], ["met5", 5015.04, 671.84], ["met5", 0.80, 699.04], ["met5", 5015.04, 699.04],
    ["met5", 0.80, 726.24], ["met5", 5015.04, 726.24], ["met5", 0.80, 753.44], ["met5", 5015.04, 753.44],
    ["met5", 0.80, 780.64], ["met5", 5015.04, 780.64], ["met5", 0.80, 807.84], ["met5", 5015.04, 807.84],
    ["met5", 0.80, 835.04], ["met5", 5015.04, 835.04], ["met5", 0.80, 862.24], ["met5", 5015.04, 862.24],
    ["met5", 0.80, 889.44], ["met5", 5015.04, 889.44], ["met5", 0.80, 916.64], ["met5", 5015.04, 916.64],
    ["met5", 0.80, 943.84], ["met5", 5015.04, 943.84], ["met5", 0.80, 971.04], ["met5", 5015.04, 971.04],
    ["met5", 0.80, 998.24], ["met5", 5015.04, 998.24], ["met5", 0.80, 1025.44], ["met5", 5015.04, 1025.44],
    ["met5", 0.80, 1052.64], ["met5", 5015.04, 1052.64], ["met5", 0.80, 1079.84], ["met5", 5015.04, 1079.84],
    ["met5", 0.80, 1107.04], ["met5", 5015.04, 1107.04], ["met5", 0.80, 1134.24], ["met5", 5015.04, 1134.24],
    ["met5", 0.80, 1161.44], ["met5", 5015.04, 1161.44], ["met5", 0.80, 1188.64], ["met5", 5015.04, 1188.64],
    ["met5", 0.80, 1215.84], ["met5", 5015.04, 1215.84], ["met5", 0.80, 1243.04], ["met5", 5015.04, 1243.04],
]
