# functional mode of the 1 GHz speed grade: clk_core at 1.000 ns, so the test ports' budgets and
# the crossing bounds are derived from that period; the port budgets stay as specified
set core_period 1000
source [file join [file dirname [info script]] hatvan_trs_func_common.sdc]

# revision B0's bars: aging margin on hold and the tighter data transition limit
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_fe}]
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]
