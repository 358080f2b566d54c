43b1d8db3648aba9544cfeb128b7bf4376c638787b3d55c8330cde88bbf8cb4a  build/eco/drain_flags/final/falakro_agg.def
04017ba0f4aaae0022fdd46606b67ec0df8df586bfaf472d36b947af2cc58811  build/eco_1200/drain_flags/final/falakro_agg.def
