# The 1.0625 GHz grade of the 1,024-group block, released in 1.0, 1.2 to 1.4 and 2.0: core_clk at 941 ps
DESIGN := falakro_agg
CONFIG := falakro_agg
DESIGN_JSON := design.json
BENCH_DEFINES :=
GRADE_SUFFIX :=
CORE_PERIOD := 941
GRADE_SETTINGS :=

# Final DEF of release 2.5 (run record-2.5-1062, 8 threads), which a clean checkout must rebuild byte
# for byte, and from which a metal-only change of the grade starts
RELEASE_DEF_SHA256 := 716851865d8af8ebf05e28ea053f683cf3a7119614f73304b626bc35f975524c

# Workload power in mW, at least 15% below release 1.0's 64.9 mW
POWER_TARGET_MW := 55.1
