# The 1.0625 GHz grade, released as 1.0: core_clk at 941 ps
CONFIG := falakro_agg
GRADE_SUFFIX :=
CORE_PERIOD := 941
GRADE_SETTINGS :=

# Final DEF of the grade's last release, which the grade must rebuild byte for byte. Release 1.0's (commit 97dbd38)
# was 48c640ae418d6e792abe31965da0263a843ae0a2582e836bc66abbf9a68517d5; the SRAM port gates change it.
RELEASE_DEF_SHA256 :=

# Workload power at most 15% below the grade's last release, in mW
POWER_TARGET_MW := 55.1
