# scan shift of the 1 GHz speed grade is that of revision B0: both clocks at the tester's 10 ns
source [file join [file dirname [info script]] .. eco hatvan_trs_b0_shift.sdc]
