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

# Report the receive lanes' shift hold, which their short capture clock paths should leave well met
estimate_parasitics -placement
set hold_margin 10
for {set lane 0} {$lane < 8} {incr lane} {
  puts [format "receive lane %d: shift hold slack %.1f ps at the pins" $lane \
    [worst_port_slack [get_ports "rx_lane${lane}_data\[*\]"] min]]
}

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
