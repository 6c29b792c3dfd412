source [file join [file dirname [info script]] .. constraints hatvan_trs_shift.sdc]

# revision B0: aging margin on hold and a tighter data transition limit
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_fe}]
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]
