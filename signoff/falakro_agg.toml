# Falakro-AGG sign-off configuration

include = "signoff/falakro_agg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/falakro_agg.v"
def = "build/flow/final/falakro_agg.def"
gds = "build/flow/final/falakro_agg.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macro, simulated by the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops after the floorplan and stitches the chains after global placement"
