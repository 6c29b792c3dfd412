set flow_dir [file dirname [info script]]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FUNC)
source $flow_dir/layout_modes.tcl

# sram inputs
source $flow_dir/macro_inputs.tcl
detailed_placement

# test_mode is constant in both modes, so repair passes its nets by unless it is freed
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# sram clock pins come off before the tree is built and go back on their own buffers; where a
# clock gate of the RTL drives the pin (revision C0), the gate's clock input comes off instead
# and the gate takes the buffer's place
set block [ord::get_db_block]
set macro_clock_pins {}
set macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || ![get_property [sta_pin $term] is_clock]} continue
    set net [$term getNet]
    set gate ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set gate [$load getInst]
      }
    }
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      set port [[lindex [[$gate_clock getNet] getBTerms] 0] getName]
      lappend macro_clock_gates [list [$gate getName] [$inst getName] [[$term getMTerm] getName] $port]
      $gate_clock disconnect
      continue
    }
    set port [[lindex [[$term getNet] getBTerms] 0] getName]
    lappend macro_clock_pins [list [$inst getName] [[$term getMTerm] getName] $port]
    $term disconnect
  }
}

# clock trees
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -apply_ndr none {*}$::env(CTS_ARGS)
source $flow_dir/macro_clocks.tcl
detailed_placement

# double width and spacing on every tree net above the leaves
create_ndr -name clock_double -width *2 -spacing *2
set ruled 0
foreach port {clk_core clk_fe} {
  foreach net [ungated_tree $port] {
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      assign_ndr -ndr clock_double -net [$net getName]
      incr ruled
    }
  }
}
puts "clock rule: $ruled trunk nets"
report_cts -out_file $out_dir/cts.rpt

# port budgets follow the tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
check_constraints
source $flow_dir/layout_modes.tcl

# cells that feed the sram pins keep their size and threshold from here on
source $flow_dir/macro_feeders.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

check_macros
check_supplies

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
source $flow_dir/stage_report.tcl
