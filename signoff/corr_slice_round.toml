include = ["signoff/corr_slice.limits.toml", "signoff/corr_slice_layout.toml"]
name = "corr_slice-$variant"
design = "build/eco/$variant/src/design.json"

[vars]
variant = "round"

# the patched RTL synthesized again, so that equivalence proves the ECO equal to it
[files]
synth = "build/eco/$variant/synth/corr_slice.v"
def = "build/eco/$variant/layout/6_final.def"
gds = "build/eco/$variant/layout/6_final.gds"

[frozen]
start = "build/flow/corr_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
except = ["hold9805", "_039348_", "_039345_", "_039347_", "_039346_", "_039328_", "_039327_", "_039326_", "rebuffer3389", "_039343_", "_039342_", "rebuffer4755", "_039341_", "_039340_", "rebuffer3342", "_039339_", "_039338_", "_039335_", "_039334_", "_039333_", "_039331_", "_039330_", "_039329_", "_039344_"]
reason = "the rounding ECO adds cells named eco_round_* in free sites of the routed base and moves none; decap and fill give way under them. The 24 cells under except are cells of the base that the new logic leaves without a load, which the ECO removes (its remove edits); no other start cell is removed"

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

