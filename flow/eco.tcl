# Timing ECO on the routed database
source flow/common.tcl
source flow/clock_pins.tcl
read_db $build_dir/6_4_route.odb
read_timing_views {slow fast}
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_cells

# Time on the extracted wires. They reach the timing corners only through a SPEF: extract_parasitics alone
# leaves the slow and fast corners without wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_4_route.spef
read_spef $build_dir/6_4_route.spef
read_repair_constraints
report_worst_slack -max
report_worst_slack -min

# Note where every cell stands, so that the nets of moved and new cells can be rerouted
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getBBox] xMin],[[$inst getBBox] yMin],[[$inst getMaster] getName]
}
global_route -start_incremental

# Delay the receive lanes where the repair after the tree has not done so already
if {[[block] findInst rx_lane0_bit0_delay_0] eq "NULL"} {
  delay_receive_lanes
}

# Mend clock pins slower than 50 ps at SS
mend_clock_pins 50.0 clock_far

# Repair slew, setup and hold on the extracted wires
repair_design_with_test_mode
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

# Legalize only new and resized cells; the others are locked in place meanwhile
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
  set now [[$inst getBBox] xMin],[[$inst getBBox] yMin],[[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net on a moved, resized or new cell
set touched {}
foreach inst [[block] getInsts] {
  set now [[$inst getBBox] xMin],[[$inst getBBox] yMin],[[$inst getMaster] getName]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets
detailed_route -output_drc $build_dir/6_5_eco.drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/6_5_eco.antenna.rpt

global_connect
save_stage 6_5_eco
