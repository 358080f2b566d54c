# The 1.0625 GHz grade, released in 1.0 and 1.2: core_clk at 941 ps
CONFIG := falakro_agg
DESIGN_JSON := design.json
GRADE_SUFFIX :=
CORE_PERIOD := 941
GRADE_SETTINGS :=

# Final DEF of release 1.2 (run port-gates-1062), which the grade must rebuild byte for byte
RELEASE_DEF_SHA256 := 14452747295e69093ba3436328a474285044e4e4757e86053d4ee5786041511f

# Workload power in mW, at least 15% below release 1.0's 64.9 mW
POWER_TARGET_MW := 55.1
