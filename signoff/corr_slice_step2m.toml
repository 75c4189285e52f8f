include = ["signoff/corr_slice.limits.toml", "signoff/corr_slice_layout.toml"]
name = "corr_slice-$variant"
design = "build/eco/$variant/src/design.json"

[vars]
variant = "step2m"

# the patched RTL synthesized again, so that equivalence proves the ECO equal to it
[files]
synth = "build/eco/$variant/synth/corr_slice.v"
def = "build/eco/$variant/layout/6_final.def"
gds = "build/eco/$variant/layout/6_final.gds"

[frozen]
start = "build/eco/step2/layout/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only revision: the new logic is wired onto spare cells that the base already holds, and no cell is added, removed, moved or resized, fill included"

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

