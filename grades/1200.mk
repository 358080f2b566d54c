# The 1.2 GHz grade: core_clk at 833 ps, with the same RTL, outline, pins and power grid as the released grade, and
# its own synthesis and layout settings
CONFIG := falakro_agg_1200
GRADE_SUFFIX := _1200
CORE_PERIOD := 833
GRADE_SETTINGS := flow/settings_1200.tcl
RELEASE_DEF_SHA256 :=

# Workload power at most 15% below the grade's last release, in mW
POWER_TARGET_MW := 61.3
