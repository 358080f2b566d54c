# Falakro-AGG sign-off configuration

include = ["signoff/falakro_agg.limits.toml", "signoff/falakro_agg_common.toml", "signoff/falakro_agg_ports.toml"]
design = "design.json"

# Layout to judge; CI gives the placed design, whose outline is final
[vars]
layout = "build/flow/final/falakro_agg.def"

[files]
synth = "build/flow/synth/falakro_agg.v"
def = "$layout"
gds = "build/flow/final/falakro_agg.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
