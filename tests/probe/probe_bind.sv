module probe_bind;

  bind hatvan_trs trs_enable_probe u_enable_probe (
    .clk        (clk_core),
    .design_running (design_running),
    .sym_ce     (sym_ce),
    .acc_ren    (acc_ren),
    .acc_wen    (acc_wen),
    .hist_ren   (hist_ren),
    .hist_wen   (hist_wen),
    .table_ce   (table_ce),
    .mtx_ren    (mtx_ren),
    .mtx_wen    (mtx_wen),
    .coefm_ren  (coefm_ren),
    .coefm_wen  (coefm_wen),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_last  (coef_last),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last)
  );

endmodule
