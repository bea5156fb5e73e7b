# Clock trees
source flow/common.tcl
source flow/clock_pins.tcl
source flow/clock_branch_split.tcl
read_db $build_dir/5_place.odb
read_timing_views slow
read_sdc constraints/func.sdc
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells

proc term_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Follow buffers and inverters back from a net to the register that drives it
proc source_register {net} {
  for {set level 0} {$level < 8} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc center {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [term_location $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $terms])}] [expr {round($sum_y / [llength $terms])}]]
}

# Find the root net of each functional clock at its scan mux output
set root_nets {}
set muxes {}
foreach port {core_clk rx_clk_a rx_clk_b} {
  set mux NULL
  foreach term [[[[block] findBTerm $port] getNet] getITerms] {
    set mux [$term getInst]
  }
  lappend root_nets [output_net $mux]
  lappend muxes $port $mux
  puts "Clock $port: root net [[output_net $mux] getName] at [[$mux getMaster] getName] [$mux getName]"
}
set core_root [lindex $root_nets 0]
set core_mux [dict get $muxes core_clk]

# Take the macros' clock pins off the core root, so that the tree builder does not give them a macro tree
set macro_clock_terms {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term getNet] eq $core_root} {
      lappend terms $term
      $term disconnect
    }
  }
  if {[llength $terms]} {
    lappend macro_clock_terms $terms
  }
}
puts "Macros held off the tree: [llength $macro_clock_terms]"

# Take the transmit output flops off the root too; each lane gets a branch of its own
set lane_clock_terms {}
for {set lane 0} {$lane < 8} {incr lane} {
  set terms {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set port [[block] findBTerm "tx_lane${lane}_data\[$bit\]"]
    set flop [source_register [$port getNet]]
    if {$flop eq "NULL"} {
      error "no output flop drives [$port getName]"
    }
    set term [$flop findITerm CLK]
    if {[$term getNet] ne $core_root} {
      error "[term_name $term] is not on the ungated core clock"
    }
    lappend terms $term
    $term disconnect
  }
  dict set lane_clock_terms $lane $terms
}

# Take the forwarding inverters off the root as well; each hangs beside its group's lane branches
set forward_inverters {}
foreach group {a b} {
  set inverter [net_driver [[[block] findBTerm tx_clk_$group] getNet]]
  while {$inverter ne "NULL" && [string match BUF* [[$inverter getMaster] getName]]} {
    set inverter [net_driver [[$inverter findITerm A] getNet]]
  }
  if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]} {
    error "tx_clk_$group is not driven by an inverter"
  }
  [$inverter findITerm A] disconnect
  dict set forward_inverters $group $inverter
}

# Speed up the scan muxes, which drive the tree roots. A buffer behind them would make the tree builder skip the root.
dict for {port mux} $muxes {
  $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
}

# Buffer the clock inputs, which buffer_ports leaves out
foreach port {core_clk rx_clk_a rx_clk_b scan_clk} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[[[block] findBTerm $port] getNet] getName] \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# Split the clock gates by location
source flow/clock_gate_split.tcl

# Build the trees on their root nets, with the clock wires estimated on M5 and no sink clustering, so that
# the H-tree drives the registers and the gate copies directly. The tree builder moves each scan mux, the
# driver of a root net, to the middle of its tree, so the muxes go back beside their pins afterwards.
set mux_locations {}
dict for {port mux} $muxes {
  dict set mux_locations $port [$mux getLocation]
}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [lmap net $root_nets { $net getName }] -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL

# Put the scan muxes back
dict for {port mux} $muxes {
  puts "mux of $port at [$mux getLocation], was at [dict get $mux_locations $port]"
  $mux setLocation {*}[dict get $mux_locations $port]
}

# Remove the buffer that the tree builder puts ahead of the register tree's root. It only delays the
# registers, by about one tree level against the clock gates. The register root then moves beside the
# clock gate tree's root, so that the trunk ends at one point.
set fork_buffer [[block] findInst clkbuf_regs_0_]
set register_root [[block] findInst clkbuf_0_align.clock_regs]
set gate_root [[block] findInst clkbuf_0_align.clock]
set fork_input [[$fork_buffer findITerm A] getNet]
set fork_output [output_net $fork_buffer]
[$register_root findITerm A] disconnect
[$register_root findITerm A] connect $fork_input
odb::dbInst_destroy $fork_buffer
odb::dbNet_destroy $fork_output
lassign [$gate_root getLocation] x y
$register_root setLocation [expr {$x + [[$gate_root getMaster] getWidth]}] $y
puts "Register tree root now fed from [$fork_input getName] beside [$gate_root getName]"

# Follow tree buffers up from a buffer to the cell that heads its tree: a scan mux or a clock gate
proc tree_head {inst} {
  for {set level 0} {$level < 40} {incr level} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
  return NULL
}

# List the leaf buffers of the ungated core tree: its buffers that drive register clock pins
proc leaf_buffers {} {
  global core_mux
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [tree_head $inst] ne $core_mux} continue
    foreach term [[output_net $inst] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [[$term getInst] findITerm QN] ne "NULL"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Find the net that feeds the leaf buffer nearest to a point, or the net the given number of tree levels above it
proc parent_near {x y {levels 0}} {
  global leaves
  set best NULL
  set best_distance 1e30
  foreach leaf $leaves {
    set distance [expr {abs([[$leaf getBBox] xMin] - $x) + abs([[$leaf getBBox] yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Drive some pins from a new clock buffer at their center, fed from the given net
proc hang_branch {terms name parent {master BUFx8_ASAP7_75t_SL}} {
  lassign [center $terms] x y
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${name}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  puts "$name: [llength $terms] clock pins on a buffer fed from [$parent getName]"
  return $net
}

set leaves [leaf_buffers]
puts "Core tree leaf buffers: [llength $leaves]"

# Hang each macro on a buffer of its own, fed from one level above the nearest leaf buffer, since the leaf
# nets of this tree drive the registers directly (run cts-fifth). Fed from the leaf's own input, as in run
# route-third, the macro clock came 71 ps after that of the ingress flops that write the transmit banks,
# and their data inputs missed the macro's 50 ps hold at FF. Each level is about 19 ps at FF.
set index 0
foreach terms $macro_clock_terms {
  hang_branch $terms macro_$index [parent_near {*}[center $terms] 1] BUFx12f_ASAP7_75t_SL
  incr index
}

# Give each lane group one branch point: a buffer at its center, fed from one level above the nearest leaf
# buffer, that feeds a buffer for each lane and the forwarding inverter. Clock and data then share the tree
# down to that buffer, which keeps the on-chip variation between them small.
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  set group_terms {}
  foreach lane $lanes {
    lappend group_terms {*}[dict get $lane_clock_terms $lane]
  }
  lassign [center $group_terms] x y
  set inverter [dict get $forward_inverters $group]
  set group_buffer_input [$inverter findITerm A]
  set group_net [hang_branch [list $group_buffer_input] tx_group_$group [parent_near $x $y 1] BUFx12f_ASAP7_75t_SL]
  [[block] findInst tx_group_${group}_clock_buffer] setLocation $x $y
  $inverter setLocation $x $y
  foreach lane $lanes {
    hang_branch [dict get $lane_clock_terms $lane] tx_lane$lane $group_net
  }
}

# Buffer each tree root behind its scan mux, now that the tree builder is done
estimate_parasitics -placement
dict for {port mux} $muxes {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [[output_net $mux] getName] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root
}
detailed_placement

# Time the forwarded clocks with the tree propagated, at the slow corner alone
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Split the slow leaf nets first, with 5 ps of margin under the limit
foreach round {1 2} {
  mend_clock_pins 45.0 clock_split_$round
  estimate_parasitics -placement
}

# Split the slow branch nets that the leaf copies load
split_branch_nets 40.0 clock_branch
estimate_parasitics -placement

# Mend the clock pins above 50 ps at SS now, so that global routing finds none. Each round legalizes its
# copies and estimates every wire again, so that the next round judges the loads as they now stand. The
# rounds end when one changes nothing.
for {set round 1} {$round <= 4} {incr round} {
  if {![mend_clock_pins 50.0 clock_leaf_$round]} break
  detailed_placement
  estimate_parasitics -placement
}

proc worst_port_slack {ports side} {
  set worst 1e30
  foreach port $ports {
    set worst [expr {min($worst, [get_property $port slack_$side])}]
  }
  return $worst
}

# Add delay cells behind each forwarding inverter until its lanes' setup and hold slacks are closest.
# They stand in for the output flops' clock-to-output, so that data reaches the pins just ahead of the clock edge.
set delay_cell BUFx2_ASAP7_75t_L
set step_estimate 15.0
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  set ports [get_ports [lmap lane $lanes { string cat tx_lane${lane}_data[*] }]]
  set inverter [dict get $forward_inverters $group]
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
detailed_placement
check_placement -verbose

# Report the trees and the clock pins still above 50 ps at SS
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
set slow_clock_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > 50.0} {
    puts "clock pins: [get_full_name $pin] at [format %.1f $slew] ps after legalization"
    incr slow_clock_pins
  }
}
puts "clock pins: $slow_clock_pins above 50.0 ps at SS"

global_connect
save_stage 6_1_cts
