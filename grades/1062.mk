# The 1.0625 GHz grade, released as 1.0: core_clk at 941 ps
CONFIG := falakro_agg
GRADE_SUFFIX :=
CORE_PERIOD := 941
GRADE_SETTINGS :=
