set sdc_dir [file dirname [info script]]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk_core, tester cycle
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# clk_fe, tester cycle
set fe_period 10000
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
set_clock_uncertainty -setup 60 [get_clocks clk_fe]
set_clock_uncertainty -hold 5 [get_clocks clk_fe]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift: flops take scan_in, clock gates are open and the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir hatvan_trs_electrical.sdc]

# every port has 2.5 ns of the tester cycle, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside [at_mean_arrival clk_fe]
set tester_budget 2500

# clk_fe side: front-end stream, its reset and chain 0
set fe_inputs [get_ports {fe_valid fe_last fe_data[*] rst_fe_n scan_in[0]}]
set fe_outputs [get_ports {fe_ready scan_out[0]}]
set_input_delay {*}$fe_outside -max $tester_budget $fe_inputs
set_input_delay {*}$fe_outside -min 0 $fe_inputs
set_output_delay {*}$fe_outside -max $tester_budget $fe_outputs
set_output_delay {*}$fe_outside -min 0 $fe_outputs

# clk_core side: coefficient and report streams, test ports, its reset and chains 1 to 7
set core_inputs [get_ports {coef_ready rpt_ready rst_core_n test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {coef_valid coef_last coef_data[*] rpt_valid rpt_last rpt_data[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# test_mode takes rst_core_n straight to the clk_fe registers in shift, and the tester holds it for
# the whole shift, so the path is bounded at a tester cycle and has no hold check
set_max_delay -ignore_clock_latency $fe_period -from [get_ports rst_core_n] -to [get_clocks clk_fe]
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_fe]

# no chain crosses between the clocks, so only the capture paths of the front-end crossing do
source [file join $sdc_dir hatvan_trs_crossings.sdc]
