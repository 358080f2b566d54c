# The 2,048-group derivative: sixteen SRAM banks on an outline of its own, core_clk at 941 ps
DESIGN := falakro_agg_2k
CONFIG := falakro_agg_2k
DESIGN_JSON := design_2k.json
BENCH_DEFINES := FALAKRO_BANKS=16
GRADE_SUFFIX := _2k
OUTLINE := 259.20 um by 64.80 um
CORE_PERIOD := 941
GRADE_SETTINGS := flow/settings_2k.tcl

# Picture of the placed design. The viewer leaves out cells less than a pixel tall, so the 265 um strip needs 1,120
# pixels for its rows to show, and the picture then takes about 410 kB.
PLACED_IMAGE := doc/placed_2k.png
PLACED_IMAGE_WIDTH := 1120
PLACED_IMAGE_BYTES := 450000

# Final DEF of release 2.5 (run record-2.5-2k, 8 threads), which a clean checkout must rebuild byte for byte, and
# from which a metal-only change of the derivative starts
RELEASE_DEF_SHA256 := 891d5e4711f2fd7b53279a770f49479db7c560f830912a7d8b44a3b81f009ea7

# Workload power in mW: reported, with no target of its own
POWER_TARGET_MW :=
