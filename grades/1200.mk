# The 1.2 GHz grade: core_clk at 833 ps, with the same RTL, outline, pins and power grid as the released grade, and
# its own synthesis and layout settings
CONFIG := falakro_agg_1200
DESIGN_JSON := design_1200.json
GRADE_SUFFIX := _1200
CORE_PERIOD := 833
GRADE_SETTINGS := flow/settings_1200.tcl

# Final DEF of release 1.2 (run port-gates-1200), which the grade must rebuild byte for byte
RELEASE_DEF_SHA256 := aeea2f7a7fa44fd610a32cee0c191b3a63dec6a0f4d3f94bd2bfed970ecb4dd5

# Workload power in mW, at least 15% below release 1.1's 72.1 mW
POWER_TARGET_MW := 61.3
