# Falakro-AGG sign-off configuration, 1.2 GHz grade

include = ["signoff/falakro_agg_1200.limits.toml", "signoff/falakro_agg_common.toml", "signoff/falakro_agg_ports.toml"]
design = "design_1200.json"

# Layout to judge; CI gives the placed design, whose outline is final
[vars]
layout = "build/flow_1200/final/falakro_agg.def"

[files]
synth = "build/flow_1200/synth/falakro_agg.v"
def = "$layout"
gds = "build/flow_1200/final/falakro_agg.gds"

# Modes: the functional one at the grade's core_clk period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
