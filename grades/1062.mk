# The 1.0625 GHz grade, released in 1.0 and 1.2: core_clk at 941 ps
DESIGN := falakro_agg
CONFIG := falakro_agg
DESIGN_JSON := design.json
BENCH_DEFINES :=
GRADE_SUFFIX :=
CORE_PERIOD := 941
GRADE_SETTINGS :=

# Final DEF of release 1.3 (run spares-1062), which the grade must rebuild byte for byte, and from which a metal-only
# change of the grade starts
RELEASE_DEF_SHA256 := 409dce6a960761f1d4de5c915d344c82060bceeb1b3aa6fb2a0ab6c3ee7e8470

# Workload power in mW, at least 15% below release 1.0's 64.9 mW
POWER_TARGET_MW := 55.1
