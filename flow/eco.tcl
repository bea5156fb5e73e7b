# Timing ECO on the routed database
source flow/common.tcl

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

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

# Mend clock pins slower than 50 ps at SS. Sign-off holds clock pins to 60 ps at TT, and these slews come
# mostly from the wire, so SS reads them only a few percent above TT. A tree buffer below the largest size
# is upsized; the far pins of a largest one get a buffer of their own at their center. Clock gates and the
# transmit delay cells are reported and left alone.
set clock_pin_slew_limit 50.0
set next_size {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
               BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_pin_slew_limit} continue
  dict lappend slow_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  puts "ECO: [get_full_name $pin] at [format %.1f $slew] ps"
}
set upsized 0
set split 0
dict for {name pins} $slow_pins {
  set driver [net_driver [[block] findNet $name]]
  set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
  if {[dict exists $next_size $master]} {
    $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    incr upsized
  } elseif {$master eq "BUFx16f_ASAP7_75t_SL"} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {$x + [microns [$box xMin]] / [llength $pins]}]
      set y [expr {$y + [microns [$box yMin]] / [llength $pins]}]
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pins \
      -location [list $x $y] -buffer_name clock_far_buffer_$split -net_name clock_far_$split
    incr split
  } else {
    puts "ECO: $name is driven by $master, left as it is"
  }
}
puts "ECO: $upsized clock buffers upsized, $split clock nets split"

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
