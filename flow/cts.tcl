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

# Place each receive lane's capture flops in a column beside its pins, in the pins' order from north to
# south, two flop widths inside the east core edge. The legalizer then moves the cells that stood there.
set column_x [expr {[[[block] getCoreArea] xMax] - 2 * [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]}]
for {set lane 0} {$lane < 8} {incr lane} {
  set flops [get_cells "rx_lanes\[$lane\].capture.capture_q*_reg"]
  if {[llength $flops] != 16} {
    error "receive lane $lane has [llength $flops] capture flops, not 16"
  }
  foreach flop $flops {
    set inst [sta::sta_to_db_inst $flop]
    regexp {capture_q\[([0-9]+)\]_reg} [get_full_name $flop] -> bit
    set pin [lindex [[[block] findBTerm "rx_lane${lane}_data\[$bit\]"] getBPins] 0]
    $inst setLocation $column_x [[$pin getBBox] yMin]
  }
}
detailed_placement
puts "Capture columns placed at x [format %.2f [microns $column_x]] um"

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
  set inverter [forwarding_inverter $group]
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

# Take every sink off the receive roots, whose trees are built by hand once the core tree stands
set receive_terms {}
foreach group {a b} {
  set capture {}
  set gates {}
  set flops {}
  foreach term [[output_net [dict get $muxes rx_clk_$group]] getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $term
    } elseif {[regexp {^rx_lanes\\\[([0-9])\\\]\.capture\.capture_q} [$inst getName] -> lane]} {
      dict lappend capture $lane $term
    } else {
      lappend flops $term
    }
  }
  foreach term [concat $gates $flops {*}[dict values $capture]] {
    $term disconnect
  }
  dict set receive_terms $group [list $capture $gates $flops]
  puts "rx_clk_$group: [llength [concat {*}[dict values $capture]]] capture flops, [llength $gates] clock gates, [llength $flops] other registers"
}

# Build the trees on their root nets, with the clock wires estimated on M5 and no sink clustering, so that
# the H-tree drives the registers and the gate copies directly. The tree builder moves each scan mux, the
# driver of a root net, to the middle of its tree, so the muxes go back beside their pins afterwards.
set mux_locations {}
dict for {port mux} $muxes {
  dict set mux_locations $port [$mux getLocation]
}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [$core_root getName] -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL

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

# Drive some pins through buffers of their own, each cluster of at most the given count and span, and feed
# the buffers from the parent net. Return the buffers' input pins.
proc hang_clusters {terms name parent size span master} {
  set inputs {}
  set index 0
  foreach cluster [split_by_location $terms $size $span] {
    hang_branch $cluster ${name}_$index $parent $master
    lappend inputs [[[block] findInst ${name}_${index}_clock_buffer] findITerm A]
    incr index
  }
  return $inputs
}

# Move some buffer inputs from their net onto buffers of their own at their center, fed from the parent net
proc hang_feed {inputs name parent} {
  foreach term $inputs {
    $term disconnect
  }
  hang_clusters $inputs $name $parent 8 120.0 BUFx16f_ASAP7_75t_SL
}

# Build each receive tree by hand. Each capture column hangs on a lane buffer of its own on the root net,
# so that its clock path from the pin is the port's input buffer, the scan mux, the root buffer and that
# one level. The root buffer is there because the mux cannot drive the lane buffers and the trunks. The
# FIFO write registers, up to 100 um west of the pins, hang behind their clock gate copies, and the gate
# feeds and the other registers' leaf buffers hang on trunk buffers, which keep those long wires off the
# capture columns' root net. The capture flops are then clocked about a clock gate and a trunk ahead of the
# rest of their group, so the sign-off configuration lists them as registers clocked apart for pin timing.
foreach group {a b} {
  lassign [dict get $receive_terms $group] capture gates flops
  set root [output_net [dict get $muxes rx_clk_$group]]

  # Give each capture column a lane buffer
  dict for {lane terms} $capture {
    hang_branch $terms rx_lane${lane}_capture $root
  }

  # Give the other registers leaf buffers of up to 16 within 40 um, and the clock gate copies feeds of up
  # to 12 within 60 um, all on trunks
  set leaf_inputs [hang_clusters $flops rx_${group}_registers $root 16 40.0 BUFx8_ASAP7_75t_SL]
  lappend leaf_inputs {*}[hang_clusters $gates rx_${group}_gates $root 12 60.0 BUFx12f_ASAP7_75t_SL]
  hang_feed $leaf_inputs rx_${group}_trunk $root
}

# Buffer each tree root behind its scan mux, now that the tree builder is done
estimate_parasitics -placement
dict for {port mux} $muxes {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [[output_net $mux] getName] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root
}
detailed_placement

# Time the trees propagated, at the slow corner alone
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

# Report each receive group's capture column against the mean arrival of all its registers
foreach group {a b} {
  set capture {}
  set all {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {$clocks ne [list rx_clk_$group] || ![get_property $pin is_register_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[string match *.capture.capture_q* [get_full_name $pin]]} {
      lappend capture $arrival
    }
  }
  set mean [expr {[::tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "rx_clk_%s: %d registers at a mean of %.1f ps, capture columns %.1f to %.1f ps at SS" $group \
    [llength $all] $mean [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture]]
}

global_connect
save_stage 6_1_cts
