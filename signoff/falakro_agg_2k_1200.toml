# Sign-off of the 2,048-group derivative, 1.2 GHz grade: core_clk at 833 ps

include = ["signoff/falakro_agg_2k_1200.limits.toml", "signoff/falakro_agg_common.toml"]
design = "design_2k_1200.json"

[vars]
layout = "build/flow_2k_1200/final/falakro_agg_2k.def"

[files]
synth = "build/flow_2k_1200/synth/falakro_agg_2k.v"
def = "$layout"
gds = "build/flow_2k_1200/final/falakro_agg_2k.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[allow]]
what = "constant_output"
names = ["drain_tdata[13]", "drain_tdata[14]", "drain_tdata[15]"]
reason = "bits 15:13 of a drain beat are zero, above index bit 10 in bit 12 (interface document, drain stream)"

