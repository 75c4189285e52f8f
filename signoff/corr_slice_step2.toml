include = ["signoff/corr_slice.limits.toml", "signoff/corr_slice_layout.toml"]
name = "corr_slice-$variant"
design = "build/eco/$variant/src/design.json"

[vars]
variant = "step2"

# the patched RTL synthesized again, so that equivalence proves the ECO equal to it
[files]
synth = "build/eco/$variant/synth/corr_slice.v"
def = "build/eco/$variant/layout/6_final.def"
gds = "build/eco/$variant/layout/6_final.gds"

[frozen]
start = "build/eco/round/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
except = ["u_accumulator.ev_overflow*", "u_status.sticky_overflow*", "u_status.clear_overflow_prev*", "u_regs.clear_overflow*", "eco_round_*", "hold9810", "_039389_", "_039387_", "_039388_", "_039385_", "_039384_", "_039383_", "load_slew5131", "_039382_", "_039381_", "hold9808", "_039411_", "_039410_", "_039408_", "_039407_", "_039406_", "load_slew5132", "_039405_", "_039404_", "hold9809", "_039369_", "_039367_", "_039368_", "_039351_", "_039350_", "_039349_", "load_slew5130", "_039366_", "_039365_", "_039364_", "_039363_", "_039362_", "_039360_", "_039359_", "_039357_", "_039358_", "rebuffer3357", "_039356_", "_039355_", "_039354_", "_039353_"]
reason = "the saturation ECO adds cells named eco_step2_* in free sites of the routed round revision and moves none; the eight new registers keep their RTL names and join existing clock-tree leaves, which adds them as sinks of the tree; cells of the rounding ECO (eco_round_*) that are left without a load once this ECO rewires its endpoints are removed, and so are the 41 cells of the base listed after them under except, which the new logic leaves without a load; no other start cell is removed"

# hand-off views, committed by make handoff-views and built again by make handoff
[[rebuilt]]
committed = "views/$variant/corr_slice.lef"
built = "build/handoff/$variant/corr_slice.lef"

[[rebuilt]]
committed = "views/$variant/corr_slice_ss_100C_1v60.lib"
built = "build/handoff/$variant/corr_slice_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/$variant/corr_slice_tt_025C_1v80.lib"
built = "build/handoff/$variant/corr_slice_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/$variant/corr_slice_ff_n40C_1v95.lib"
built = "build/handoff/$variant/corr_slice_ff_n40C_1v95.lib"

