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
except = ["u_accumulator.ev_overflow*", "u_status.sticky_overflow*", "u_status.clear_overflow_prev*", "u_regs.clear_overflow*",
          "_33346_", "_33347_", "_33350_", "_33351_", "_33352_", "_33354_", "_33355_", "_33356_", "_33366_", "_33367_",
          "_33368_", "_33369_", "_33370_", "_33371_", "_33372_", "hold11911", "hold11919", "hold13090",
          "rebuffer2791", "rebuffer2792", "rebuffer4083", "rebuffer4205", "rebuffer4270", "rebuffer6103", "rebuffer6427",
          "rebuffer6965"]
reason = "the saturation ECO adds cells named eco_step2_* in free sites of the routed round revision and moves none; it removes the 26 start cells listed by name (15 gates, three hold buffers and 8 repair buffers of the start logic), which feed nothing once the patched endpoints are rewired; the eight new registers keep their RTL names and join existing clock-tree leaves, which adds them as sinks of the tree"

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

