# functional mode of revisions A0 and B0: clk_core at 900 MHz
set core_period 1111
source [file join [file dirname [info script]] hatvan_trs_func_common.sdc]
