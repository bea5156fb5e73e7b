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

# Buffer the scan hop of each transmit lane flop beside the flop. Its QN drives the lane pin too, and after
# the reorder by clock leaf a scan neighbour 42 um away slowed one flop's clock-to-output to 115 ps and
# spread its lane over 59 ps (run next-pass-grt). All 128 flops get the buffer, so each lane's bits match.
set scan_hop_buffers 0
foreach flop [get_cells {tx_lanes[*].tx.lane_data_q[*]_reg}] {
  set inst [sta::sta_to_db_inst $flop]
  set scan_pins {}
  foreach term [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend scan_pins [sta::find_pin [[$term getInst] getName]/SI]
    }
  }
  if {![llength $scan_pins]} continue
  set box [$inst getBBox]
  insert_buffer -buffer_cell $hold_buffer_cell -load_pins $scan_pins \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name scan_hop_buffer_$scan_hop_buffers -net_name scan_hop_$scan_hop_buffers
  incr scan_hop_buffers
}
puts "scan hops: $scan_hop_buffers transmit lane flops buffered beside their scan neighbours' inputs"
estimate_parasitics -placement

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
