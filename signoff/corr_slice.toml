include = ["signoff/corr_slice.limits.toml", "signoff/corr_slice_layout.toml"]
name = "corr_slice-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/corr_slice/1_synth.v"
def = "build/flow/corr_slice/6_final.def"
gds = "build/flow/corr_slice/6_final.gds"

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

