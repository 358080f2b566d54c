# Falakro-AGG sign-off configuration of release 1.4, the drain flags made in metal on release 1.3, 1.0625 GHz grade
#
# The changed layout is judged with the grade's limits, against the RTL that the change's patch gives and the netlist
# that synthesis builds from it, and with the frozen check against release 1.3's final layout.

include = ["signoff/falakro_agg.limits.toml", "signoff/falakro_agg_common.toml", "signoff/falakro_agg_ports_1.4.toml"]
name = "falakro_agg-$eco"
design = "build/eco/$eco/src/design.json"

[vars]
eco = "drain_flags"
layout = "build/eco/$eco/final/falakro_agg.def"

[files]
synth = "build/eco/$eco/synth/falakro_agg.v"
def = "$layout"
gds = "build/eco/$eco/final/falakro_agg.gds"

# Release 1.3's final layout, which the change starts from
[frozen]
start = "build/flow/final/falakro_agg.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
