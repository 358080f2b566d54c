c79f1a5bb614a0f3e28465f7dea668b6112bed5269684bc8eb3a65a5d26b0f9c  build/eco/drain_flags/final/falakro_agg.def
2672254f6f35d3cbeba9f39eeaec039c7bcff2e36139fdcd9a69015e213580b2  build/eco_1200/drain_flags/final/falakro_agg.def
