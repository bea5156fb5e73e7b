# Global routing
source flow/common.tcl
source flow/clock_pins.tcl
read_db $build_dir/6_2_forward.odb
read_timing_views {slow fast}
set_parasitics
read_repair_constraints

# Route signals on M2 to M7 and clocks from M4 up; the M7 bands are held free by the floorplan's obstructions
set min_clock_route_layer M4
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_global_routing_layer_adjustment M2 0.5

# Repair hold on the placement estimates before routing, where most of it is fast. Repair on the global
# routes is slow, since every buffer reroutes its nets, so only the paths that the estimates read too well
# are left to it. A repair call can stop after one pass with misses left, so it is called again while it
# still gains.
set_dont_use $dont_use_cells
estimate_parasitics -placement
set hold_margin 15
set worst_hold [sta::worst_slack -min]
for {set round 1} {$round <= 4 && $worst_hold < $hold_margin} {incr round} {
  puts "hold round $round from [format %.2f $worst_hold] ps"
  repair_timing -hold -hold_margin $hold_margin
  set before $worst_hold
  set worst_hold [sta::worst_slack -min]
  if {$worst_hold <= $before + 0.5} break
}
puts "hold after repair on the placement estimates [format %.2f $worst_hold] ps"
detailed_placement

global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $build_dir/6_3_grt.congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# Mend slow clock pins on the routed wire estimates. The placed design is legalized first, which moves
# nothing but sets up the placer's grid: insert_buffer at a location crashes without it (SIGFPE).
detailed_placement
mend_clock_pins 50.0 clock_far 0
estimate_parasitics -global_routing

# Repair slew with a margin, since one pin read under the limit here and over it on the extracted wires.
# test_mode is freed as in repair_design_with_test_mode.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Repair setup on the global routes
repair_timing -setup -setup_margin 0

# Repair hold again on the global routes, after the clock pin mending has moved some capture clocks. In run
# route-third the global routes read the scan and queue manager hold paths at most 5.5 ps better than the
# extracted wires, hence the 10 ps margin.
repair_timing -hold -hold_margin 10

# Legalize the new cells and route their nets
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/6_3_grt.incremental.rpt

# Repair setup once more where the routes of the repaired nets moved it. In run sync-lock-first they took
# a transmit bank read path from +0.0 to -21.6 ps at SS.
estimate_parasitics -global_routing
set worst_setup [sta::worst_slack -max]
puts "setup after the incremental route [format %.2f $worst_setup] ps"
if {$worst_setup < 0} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/6_3_grt.incremental2.rpt
}

# Check antennas on the global routes
check_antennas -report_file $build_dir/6_3_grt.antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

global_connect
save_stage 6_3_grt
