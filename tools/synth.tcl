lassign $argv out_dir sdc_file rtl_list lib_list lef_list threads defines
set top hatvan_trs

set_thread_count $threads

# libraries: slow corner, macros last
foreach lib [split [string trim $lib_list]] {
  read_liberty $lib
}
foreach lef [split [string trim $lef_list]] {
  read_lef $lef
}

# cells left to later steps or never used: scan flops come in by the swap after the
# floorplan, DFFHQx4 has no scan twin, small clock gates break the 60 ps clock slew
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx1_* ICGx2_* ICGx2p67DC_* ICGx3_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers pair by name with the RTL and store its own polarity
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# enables become leaf clock gates of at least ICGx4, about 24 flops each
set_clock_gating -cells ICGx4_ASAP7_75t_R -min_bits 4 -max_bits 24

# macros that select a revision's RTL, such as TRS_C0
set define_args {}
foreach name [split [string trim $defines]] {
  lappend define_args -define $name
}
read_rtl -top $top -unit_per_file {*}$define_args [split [string trim $rtl_list]]
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv
write_hints $out_dir/hints

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/hatvan_trs.v
