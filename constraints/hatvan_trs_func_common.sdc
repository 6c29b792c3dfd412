# functional mode at the clk_core period that the sourcing file sets in core_period (ps); the
# port budgets stay as specified, and the test ports and every crossing bound follow the periods
set sdc_dir [file dirname [info script]]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# clk_fe, 491.52 MHz
set fe_period 2034.5
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
set_clock_uncertainty -setup 60 [get_clocks clk_fe]
set_clock_uncertainty -hold 5 [get_clocks clk_fe]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir hatvan_trs_electrical.sdc]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside [at_mean_arrival clk_fe]

# front-end stream
set fe_inputs [get_ports {fe_valid fe_last fe_data[*]}]
set_input_delay {*}$fe_outside -max 915 $fe_inputs
set_input_delay {*}$fe_outside -min 0 $fe_inputs
set_output_delay {*}$fe_outside -max 915 [get_ports fe_ready]
set_output_delay {*}$fe_outside -min 0 [get_ports fe_ready]

# coefficient stream
set coef_outputs [get_ports {coef_valid coef_last coef_data[*]}]
set_input_delay {*}$core_outside -max 445 [get_ports coef_ready]
set_input_delay {*}$core_outside -min 0 [get_ports coef_ready]
set_output_delay {*}$core_outside -max 445 $coef_outputs
set_output_delay {*}$core_outside -min 0 $coef_outputs

# report stream
set rpt_outputs [get_ports {rpt_valid rpt_last rpt_data[*]}]
set_input_delay {*}$core_outside -max 610 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 610 $rpt_outputs
set_output_delay {*}$core_outside -min 0 $rpt_outputs

# test ports, half a period of the clock of their chain
set core_test_inputs [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fe_outside -max [expr {0.5 * $fe_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$fe_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fe_outside -max [expr {0.5 * $fe_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$fe_outside -min 0 [get_ports {scan_out[0]}]

# resets are asserted asynchronously and released through a two-stage synchronizer, whose stages
# must both see the release within a period of their clock. each path is held to half of that and
# has no hold check, as are the crossing classes below.
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $fe_period}] -from [get_ports rst_fe_n]
set_false_path -hold -from [get_ports rst_fe_n]

# the synchronized core reset is synchronized again into clk_fe
set core_reset_fe [get_pins u_fe_cdc.u_core_reset_fe.stage*/RESETN]
set_max_delay -ignore_clock_latency [expr {0.5 * $fe_period}] -from [get_clocks clk_core] -to $core_reset_fe
set_false_path -hold -from [get_clocks clk_core] -to $core_reset_fe

source [file join $sdc_dir hatvan_trs_crossings.sdc]
