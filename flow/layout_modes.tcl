# the layout is timed in func, with what shift adds to it

# shift runs on the same tree, so scan_en stays free and the chains get hold repair with the
# functional paths; its own paths are timed in shift at sign-off, against the tester cycle,
# and would fail the functional one here
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# shift times each reset pin against its clock with no hold exception, since test_mode takes
# it past the synchronizers there; the synchronizers' removal checks get that timing here
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_fe_n}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_fe] -min 0 [get_ports rst_fe_n]

# the bypass of the clk_fe copy of the core reset synchronizer follows scan_en, so with scan_en free
# the synchronized core reset reaches clk_fe registers past it, a path that no mode has. it keeps
# the bound of the reset synchronizers instead of a synchronous check.
set core_reset_release [get_cells u_core_reset.stage2*]
set_max_delay -ignore_clock_latency [expr {0.5 * [get_property [get_clocks clk_fe] period]}] -from $core_reset_release -to [get_clocks clk_fe]
set_false_path -hold -from $core_reset_release -to [get_clocks clk_fe]
