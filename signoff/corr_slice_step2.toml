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
except = ["u_accumulator.ev_overflow*", "u_status.sticky_overflow*", "u_status.clear_overflow_prev*", "u_regs.clear_overflow*", "remap15075", "_40573_", "remap15074", "_60722_", "rebuffer8261", "_40567_", "_40562_", "_40560_", "_40558_", "_40541_", "_40540_", "_40537_", "_40533_", "_40531_", "_40520_", "_40518_", "_40517_", "_40501_", "_40497_", "_40491_", "_40481_", "_40478_", "_40477_", "_40472_", "_40469_", "_40467_", "_40457_", "_40454_", "_60720_", "_40441_", "_40438_", "rebuffer6251", "rebuffer6250", "_33149_", "rebuffer3920", "_33148_", "_33147_", "_33146_", "_33142_", "_33141_", "_33145_", "_33144_", "rebuffer4101", "_33140_", "_33139_", "_33127_", "rebuffer6249", "rebuffer6248", "_33116_", "_33115_", "_33109_", "_33110_", "_33114_", "_33112_", "_33108_", "_32418_", "_33107_", "_33106_", "_33105_", "_33101_", "rebuffer6239", "rebuffer6238", "_33095_", "rebuffer3918", "_33094_", "_33093_", "_33068_", "_33067_", "_33066_", "_33065_", "_33064_", "_33063_", "rebuffer4100", "_33092_", "_33091_", "_33090_"]
reason = "the saturation ECO adds cells named eco_step2_* in free sites of the routed round revision and moves none; the eight new registers keep their RTL names and join existing clock-tree leaves, which adds them as sinks of the tree; the 76 cells of the base listed after the new registers under except, which the new logic leaves without a load, are removed; no cell of the rounding ECO and no other start cell is removed"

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

