rtl/trs_pkg.sv
rtl/trs_sync.sv
rtl/trs_reset_sync.sv
rtl/trs_clock_gate.sv
rtl/trs_sram_256x64.sv
rtl/trs_sram_256x32.sv
rtl/trs_sram_128x64.sv
rtl/trs_sram_32x46.sv
rtl/trs_fe_cdc.sv
rtl/trs_input_stream.sv
rtl/trs_input.sv
rtl/trs_cfg.sv
rtl/trs_corr_lane.sv
rtl/trs_corr.sv
rtl/trs_acc.sv
rtl/trs_spread_mul.sv
rtl/trs_spread_div.sv
rtl/trs_spread_cordic.sv
rtl/trs_spread.sv
rtl/trs_cov.sv
rtl/trs_chol_address.sv
rtl/trs_chol_cmul.sv
rtl/trs_chol_issue.sv
rtl/trs_chol_mult.sv
rtl/trs_chol_rsqrt.sv
rtl/trs_chol_saturate.sv
rtl/trs_chol_scale.sv
rtl/trs_chol_seed.sv
rtl/trs_chol.sv
rtl/trs_coef.sv
rtl/trs_report.sv
rtl/trs_ctrl.sv
rtl/hatvan_trs.sv
sim/macros/fakeram_256x64.sv
sim/macros/fakeram7_256x32.sv
sim/macros/fakeregfile_128x64.sv
sim/macros/fakeregfile_32x46.sv
sim/cells/ICGx4_ASAP7_75t_R.sv
-y rtl
+libext+.sv
+incdir+tb
tb/hatvan_trs_tb.sv
