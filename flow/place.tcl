# Design repair and detailed placement
source flow/common.tcl
read_db $build_dir/5_1_global.odb
read_timing_views {slow fast}
read_sdc constraints/func.sdc
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer every switching port; clock inputs get theirs at the clock tree stage
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Repair slew, capacitance and fanout, with scan_en and test_mode free so that their trees are built too
repair_design_with_test_mode
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner by sizing, buffering and moving cells to SLVT. The transmit lanes are left
# out: with ideal clocks they miss by the output flops' clock-to-output, which the tx_clk delay cells match.
if {$place_repair_timing} {
  set_false_path -to [get_ports tx_lane*]
  repair_timing -setup -setup_margin $setup_margin
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 5_place
