-f tb/rtl.f
tb/falakro_agg_tb.sv
tb/trace.sv
tb/assertions.sv
