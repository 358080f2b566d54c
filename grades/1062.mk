# The 1.0625 GHz grade, released as 1.0: core_clk at 941 ps
CONFIG := falakro_agg
GRADE_SUFFIX :=
CORE_PERIOD := 941
GRADE_SETTINGS :=

# Final DEF of release 1.0 (sign-off run release-1.0, commit 97dbd38), which this grade must rebuild byte for byte
RELEASE_DEF_SHA256 := 48c640ae418d6e792abe31965da0263a843ae0a2582e836bc66abbf9a68517d5
