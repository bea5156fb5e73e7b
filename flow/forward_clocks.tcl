# Forwarded clock delay
source flow/common.tcl
read_db $build_dir/6_2_shift.odb

# Load the slow corner alone, since with both corners loaded the generated tx clocks take a latency that
# mixes them. This stage comes after the last repair that changes the output flops' load or drive: the scan
# hop buffers after the reorder by clock leaf, and hold repair in both modes.
set ::clock_tree_built 1
read_timing_views slow
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Add delay cells behind each forwarding inverter until its lanes' setup and hold slacks are closest.
# They stand in for the output flops' clock-to-output, so that data reaches the pins just ahead of the clock edge.
set delay_cell BUFx2_ASAP7_75t_L
set step_estimate 15.0
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  set ports [get_ports [lmap lane $lanes { string cat tx_lane${lane}_data[*] }]]
  set inverter [forwarding_inverter $group]
  set step $step_estimate
  set last_setup ""
  for {set count 0} {$count <= 12} {incr count} {
    set setup [worst_port_slack $ports max]
    set hold [worst_port_slack $ports min]
    if {$last_setup ne ""} {
      set step [expr {max(1.0, $setup - $last_setup)}]
    }
    puts [format "tx_clk_%s with %d delay cells: setup slack %.1f ps, hold slack %.1f ps" $group $count $setup $hold]
    if {$hold - $setup < $step} break
    if {$count == 12} {
      error "tx_clk_$group needs more than 12 delay cells"
    }
    set box [$inverter getBBox]
    insert_buffer -buffer_cell $delay_cell -net [[output_net $inverter] getName] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name tx_clk_${group}_delay_$count -net_name tx_clk_${group}_delayed_$count
    estimate_parasitics -placement
    set last_setup $setup
  }
}

# Legalize
detailed_placement
check_placement -verbose

# Report the lanes' slacks as placed
estimate_parasitics -placement
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  set ports [get_ports [lmap lane $lanes { string cat tx_lane${lane}_data[*] }]]
  puts [format "tx_clk_%s legalized: setup slack %.1f ps, hold slack %.1f ps" $group \
    [worst_port_slack $ports max] [worst_port_slack $ports min]]
}
global_connect
save_stage 6_2_forward
