# Falakro-AGG sign-off configuration shared by both speed grades: macro, scan, allowed ports, crossings and
# coverage. Each grade's file includes it beside its own limits.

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
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of 32-bit registers, and its bits 1:0 are ignored (interface document, registers)"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.acknowledge_q"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset"]
reason = "the core logic's reset releases the APB side's view of the core through a reset synchronizer, whose output passes two more apb_clk flops before the APB slave reads it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q", "u_apb.write_q", "u_apb.write_data_q"]
reason = "address and write data are held while the request is up, and the core takes them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q", "u_regs.error_q"]
reason = "read data and response are held while the acknowledge is up, and the APB side takes them only after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through reset synchronizers. core_rst_n also clears two reset synchronizers in the apb_clk domain, whose outputs pass a two-flop synchronizer before any apb_clk logic reads them, so no flop reads its assertion as data"

# Code that the functional bench cannot reach
[[coverage.exclude]]
module = "agg_ctrl"
text = ["default: begin"]
reason = "the batch state register holds only the five coded states, so no input reaches the default item"

[[coverage.exclude]]
module = "agg_reset_sync"
text = ["test_mode ? reset_in_n"]
reason = "the reset bypass acts only with test_mode at 1, which every functional run holds at 0; the scan shift check runs with it"
