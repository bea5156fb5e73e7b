# Timing repair after the clock trees
source flow/common.tcl
read_db $build_dir/6_1_cts.odb
read_timing_views {slow fast}
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells
read_repair_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Reorder the scan chains by clock leaf, now that the trees exist
set scan_stitch_step clock_leaf
source flow/scan_chains.tcl
estimate_parasitics -placement
report_worst_slack -min

# Delay the receive lanes, so that hold repair does not stop at their port paths
delay_receive_lanes

# Repair slew, setup and hold
repair_design_with_test_mode
repair_timing -setup -setup_margin $setup_margin
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
save_stage 6_2_repair
