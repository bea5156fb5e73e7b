# Global routing
source flow/common.tcl
read_db $build_dir/6_2_repair.odb
read_timing_views {slow fast}
set_parasitics
read_repair_constraints

# Route signals on M2 to M7 and clocks from M4 up; the M7 bands are held free by the floorplan's obstructions
set min_clock_route_layer M4
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_global_routing_layer_adjustment M2 0.5

global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $build_dir/6_3_grt.congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair setup again on the routed wire estimates; hold waits for the extracted wires of the ECO
global_route -start_incremental
repair_design_with_test_mode
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/6_3_grt.incremental.rpt

# Check antennas on the global routes
check_antennas -report_file $build_dir/6_3_grt.antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
save_stage 6_3_grt
