"""Units of the design by instance path"""

import re

PATH_UNITS = [
    (r"^g_bank\[\d+\]\.u_bank\.u_sram\.", "sram"),
    (r"^g_lane\[\d+\]\.u_lane\.u_gate\.|^g_bank\[\d+\]\.u_bank\.u_gate\.", "wrappers"),
    (r"^g_lane\[\d+\]\.u_lane\.", "lane"),
    (r"^g_bank\[\d+\]\.u_bank\.", "bank"),
    (r"^u_xbar\.", "crossbar"),
    (r"^u_drain\.", "drain"),
    (r"^u_ctrl\.", "ctrl"),
    (r"^u_regs\.", "regs"),
    (r"^u_apb\.", "apb"),
    (r"^u_sync_|^u_\w+_reset\.", "wrappers"),
    (r"^spare_", "spare"),
    (r"^(row|drain|apb|scan)_", "port {0}_"),
    (r"^(core|apb)_(clk|rst_n)$", "port {0}_{1}"),
    (r"^test_mode$", "port test_mode"),
]


def unit_of(name):
    name = name.replace("\\", "")
    for pattern, unit in PATH_UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups()) if "{" in unit else unit
    return "added"
