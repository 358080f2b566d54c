# Falakro-AGG sign-off configuration of a metal-only change, 1.2 GHz grade
#
# The change (eco/ECO) is judged with the grade's limits, against the RTL that its patch gives and the netlist that
# synthesis builds from it, and with the frozen check: the base layers, pins, pin order and outline of the grade's
# released final layout stay as they are.

include = ["signoff/falakro_agg_1200.limits.toml", "signoff/falakro_agg_common.toml", "signoff/falakro_agg_ports_1.3.toml"]
name = "falakro_agg_1200-$eco"
design = "build/eco_1200/$eco/src/design.json"

[vars]
eco = "revision_bit2"
layout = "build/eco_1200/$eco/final/falakro_agg.def"

[files]
synth = "build/eco_1200/$eco/synth/falakro_agg.v"
def = "$layout"
gds = "build/eco_1200/$eco/final/falakro_agg.gds"

# The released final layout that the change starts from
[frozen]
start = "build/flow_1200/final/falakro_agg.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
