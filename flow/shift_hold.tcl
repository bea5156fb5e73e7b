# Hold repair in shift mode
source flow/common.tcl
read_db $build_dir/6_2_repair.odb

# Load the fast corner alone, since once the tree is built the generated clocks would mix the corners' latencies
set ::clock_tree_built 1
read_timing_views fast
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# Read the shift constraints alone, since the port delays with a reference pin fail when read over func.sdc.
# read_mode_constraints leaves scan_en free: with it held at 1 OpenSTA passes no clock through the clock
# gates and every gated register, the transmit bank inputs among them, would go untimed.
read_mode_constraints shift

# Time no path from scan_en itself, which sign-off holds at 1 and so never times
set_false_path -hold -from [get_ports scan_en]

# Return the worst shift hold slack of a receive lane's capture flops, in ps
proc lane_hold_slack {lane} {
  set worst {}
  foreach pin [get_pins "rx_lanes\[$lane\].capture.capture_q*_reg/D"] {
    set slack [get_property $pin slack_min]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "no capture flops found on receive lane $lane"
  }
  return $worst
}

# Delay each receive lane by whole cells on all 16 bits until its shift hold meets the flow's 10 ps margin,
# so that the lane keeps its spread. The shift port reference is the mean scan clock arrival, which a faster
# core tree moves earlier than the receive trees: run next-pass-grt read -35.3 ps on all 128 capture flops.
set hold_margin 10
estimate_parasitics -placement
set cells 3
set before [lmap lane {0 1 2 3 4 5 6 7} { lane_hold_slack $lane }]
set slacks $before
set lane_cells [lrepeat 8 $cells]
while {[tcl::mathfunc::min {*}$slacks] < $hold_margin} {
  if {$cells >= 12} {
    error [format "receive lanes still read %.1f ps of shift hold with %d delay cells a bit" [tcl::mathfunc::min {*}$slacks] $cells]
  }

  # Add a cell to each lane that misses
  for {set lane 0} {$lane < 8} {incr lane} {
    if {[lindex $slacks $lane] < $hold_margin} {
      delay_receive_lane $lane $cells
      lset lane_cells $lane [expr {$cells + 1}]
    }
  }
  incr cells
  estimate_parasitics -placement
  set slacks [lmap lane {0 1 2 3 4 5 6 7} { lane_hold_slack $lane }]
}
for {set lane 0} {$lane < 8} {incr lane} {
  puts [format "receive lane %d: shift hold %.1f ps with 3 delay cells a bit, %.1f ps with %d" $lane \
    [lindex $before $lane] [lindex $slacks $lane] [lindex $lane_cells $lane]]
}

# Keep the repair below off the receive lanes, whose 16 bits carry the same delay cells so that each lane
# keeps its spread. The estimates read their shift hold paths about 10 ps worse than the extracted wires
# (run route-third: -5.8 ps estimated, +4.8 ps signed off on rx_lanes[2].capture.capture_q[15]_reg/D).
set_false_path -hold -from [get_ports rx_lane*]

# Ask the other port paths for 15 ps more in this session only. The placement estimates read them too well at
# FF: rx_credit_valid to egress.credit_in_valid_reg/D reads +14.7 ps here and -0.04 ps in sign-off, since the
# routed wires are 7 ps faster and the flop's clock lands 7 ps later against the registers' mean arrival.
set port_hold_extra 15
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set port_inputs [get_ports {scan_in[*] s_tx_tvalid s_tx_tdata[*] s_tx_tkeep[*] s_tx_tlast s_tx_tdest[*]
  m_rx_tready rx_credit_valid rx_credit_channel[*]}]
set_input_delay {*}$outside -min [expr {-$port_hold_extra}] $port_inputs
estimate_parasitics -placement

# Count the endpoints under a hold slack, in ps
proc hold_endpoints {limit} {
  set report $::build_dir/6_2_shift.endpoints.rpt
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -slack_max $limit > $report
  set channel [open $report]
  set count [regexp -all -line {\((MET|VIOLATED)\)$} [read $channel]]
  close $channel
  file delete $report
  return $count
}

proc report_shift_hold {label} {
  puts [format "shift hold %s: worst %.2f ps, %d endpoints under %d ps, %d under 0" $label \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [hold_endpoints $::hold_margin] $::hold_margin [hold_endpoints 0]]
  report_checks -path_delay min -to egress.credit_in_valid_reg/D -format end
}

# Repair hold to the same margin, as after the tree
set cells_before [llength [[block] getInsts]]
report_shift_hold before
report_checks -path_delay min -group_path_count 5 -format end
repair_timing -hold -hold_margin $hold_margin
puts "shift hold: [expr {[llength [[block] getInsts]] - $cells_before}] cells added"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_shift_hold after
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
global_connect
save_stage 6_2_shift
