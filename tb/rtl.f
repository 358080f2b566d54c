tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/TIEHIx1_ASAP7_75t_R.sv
tb/cells/TIELOx1_ASAP7_75t_R.sv
+incdir+rtl
models/fakeregfile_128x64.sv
rtl/agg_pkg.sv
rtl/agg_apb.sv
rtl/agg_bank.sv
rtl/agg_clock_gate.sv
rtl/agg_ctrl.sv
rtl/agg_drain.sv
rtl/agg_index.sv
rtl/agg_lane.sv
rtl/agg_regs.sv
rtl/agg_reset_sync.sv
rtl/agg_revision.sv
rtl/agg_sram_1r1w.sv
rtl/agg_sync.sv
rtl/agg_xbar.sv
rtl/falakro_agg.sv
rtl/falakro_agg_2k.sv
