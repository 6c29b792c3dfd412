# revision D0: the register clusters that get a spare group of their own (flow/spares.tcl), by
# instance name. C1's metal-only change tapped the coefficient port's stream registers 20 to
# 50 um from the nearest group; a group sits at the centre of each of these clusters instead
set spare_clusters {
  coefficient_port {u_coef.coef_* u_coef.skid_* u_coef.coef_held*}
  report_port {u_report.rpt_* u_report.skid_* u_report.port_burst* u_report.report_held*}
  register_readback {u_cfg.shadow_*}
}
