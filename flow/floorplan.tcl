set flow_dir [file dirname [info script]]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FUNC)

# cells and macros of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the outline is fixed; the areas are kept for the floorplan check
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set aspect [expr {$core_width / $core_height}]
set margin_y $::env(CORE_MARGIN_Y)
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set sizing [open $out_dir/sizing.tcl w]
foreach name {cell_area macro_area core_width core_height die_width die_height margin_x margin_y} {
  puts $sizing [list set $name [set $name]]
}
close $sizing

source $flow_dir/checks.tcl
check_constraints

source $flow_dir/reset_bypass.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/taps.tcl
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

check_macros
check_supplies -floorplanning

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_verilog $out_dir/floorplan.v
