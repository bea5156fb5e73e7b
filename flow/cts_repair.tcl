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

# Add one delay cell to each bit of a receive lane, beside its input buffer
proc delay_receive_lane {lane step} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set port [[block] findBTerm "rx_lane${lane}_data\[$bit\]"]
    set input_buffer NULL
    foreach term [[$port getNet] getITerms] {
      set input_buffer [$term getInst]
    }
    set box [$input_buffer getBBox]
    insert_buffer -buffer_cell $::hold_buffer_cell -net [[output_net $input_buffer] getName] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name rx_lane${lane}_bit${bit}_delay_$step -net_name rx_lane${lane}_bit${bit}_delayed_$step
  }
}

proc receive_lane_slacks {lane} {
  set ports [get_ports "rx_lane${lane}_data\[*\]"]
  return [list [worst_port_slack $ports max] [worst_port_slack $ports min]]
}

# Size each receive lane's data path by whole delay cells on all 16 bits, until its worst setup and hold
# slacks at the pins over both corners come closest. A cell takes its SS delay from setup and its FF delay
# from hold, so a lane gains while its setup slack exceeds its hold slack by more than the SS delay. The
# setup window pays 27 ps of uncertainty and the scan flop's setup, hold only 8 ps and its hold time, so
# the data belongs ahead of the window's middle. Each round legalizes the new cells before it times them,
# and the routed wires move the balance further: in run capture-first they read the lanes' setup 6 to 17
# ps worse at SS than the legalized placement estimates, and their hold 6 to 12 ps better. So a lane takes
# a cell only while its setup exceeds its hold by the cell's delay and that shift.
set routed_shift 20.0
set lanes {0 1 2 3 4 5 6 7}
set lane_cells [lrepeat 8 0]
set setup_step [lrepeat 8 20.0]
set slacks [lmap lane $lanes { receive_lane_slacks $lane }]
for {set round 0} {$round < 12} {incr round} {
  set added 0
  foreach lane $lanes {
    lassign [lindex $slacks $lane] setup hold
    if {$setup - $hold - $routed_shift > [lindex $setup_step $lane]} {
      delay_receive_lane $lane [lindex $lane_cells $lane]
      lset lane_cells $lane [expr {[lindex $lane_cells $lane] + 1}]
      incr added
    }
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  set previous $slacks
  set slacks [lmap lane $lanes { receive_lane_slacks $lane }]
  foreach lane $lanes {
    if {[lindex $slacks $lane] ne [lindex $previous $lane]} {
      lset setup_step $lane [expr {max(1.0, [lindex $previous $lane 0] - [lindex $slacks $lane 0])}]
    }
  }
}
if {$added} {
  error "receive lanes still gain from a delay cell after 12 a bit"
}
foreach lane $lanes {
  lassign [lindex $slacks $lane] setup hold
  puts [format "receive lane %d: %d delay cells a bit, setup slack %.1f ps, hold slack %.1f ps over SS and FF" \
    $lane [lindex $lane_cells $lane] $setup $hold]
}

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
