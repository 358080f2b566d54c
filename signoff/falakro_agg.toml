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

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["drain_tdata[10]", "drain_tdata[11]", "drain_tdata[12]", "drain_tdata[13]", "drain_tdata[14]", "drain_tdata[15]"]
reason = "bits 15:10 of a drain beat are zero, between the 10-bit group index and the count (interface document, drain stream)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of 32-bit registers, and its bits 1:0 are ignored (interface document, registers)"
