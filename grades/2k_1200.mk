# The 1.2 GHz grade of the 2,048-group derivative: core_clk at 833 ps, with the derivative's RTL, outline, pins, power
# grid, spare clusters and layout settings
DESIGN := falakro_agg_2k
CONFIG := falakro_agg_2k_1200
DESIGN_JSON := design_2k_1200.json
BENCH_DEFINES := FALAKRO_BANKS=16
GRADE_SUFFIX := _2k_1200
OUTLINE := 259.20 um by 64.80 um
CORE_PERIOD := 833
GRADE_SETTINGS := flow/settings_2k.tcl

# Both grades of the derivative share one picture of each kind, from their own runs
PLACED_IMAGE := doc/placed_2k_1200.png
PLACED_IMAGE_WIDTH := 1120
PLACED_IMAGE_BYTES := 450000

# Final DEF of release 2.5 (run record-2.5-2k-1200, 8 threads), which a clean checkout must rebuild byte for byte,
# and from which a metal-only change of the grade starts
RELEASE_DEF_SHA256 := 0fdd07fe789b8dabbfce319478444d71e4de2146ddde990379487ff5ed62a603

# Workload power in mW: reported, with no target of its own
POWER_TARGET_MW :=
