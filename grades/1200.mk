# The 1.2 GHz grade: core_clk at 833 ps, with the same RTL, outline, pins and power grid as the released grade, and
# its own synthesis and layout settings
DESIGN := falakro_agg
CONFIG := falakro_agg_1200
DESIGN_JSON := design_1200.json
BENCH_DEFINES :=
GRADE_SUFFIX := _1200
OUTLINE := 200.88 um by 50.22 um
CORE_PERIOD := 833
GRADE_SETTINGS := flow/settings_1200.tcl

# Final DEF of release 2.5 (run record-2.5-1200, 8 threads), which a clean checkout must rebuild byte
# for byte, and from which a metal-only change of the grade starts
RELEASE_DEF_SHA256 := 01f8487e63ce6f2c08148a7af852856dac9f095830eaabe4e708e4b67361e41a

# Workload power in mW, at least 15% below release 1.1's 72.1 mW
POWER_TARGET_MW := 61.3
