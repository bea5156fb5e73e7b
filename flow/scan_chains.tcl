# Scan chain stitching
# Sourced after global placement, with the functional constraints loaded, to stitch the chains by location.
# The repair stage after the clock trees sources it again with scan_stitch_step set to clock_leaf, which
# keeps each chain's flops and reorders them by clock leaf.

if {![info exists scan_stitch_step]} {
  set scan_stitch_step location
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find each register's clock domain in functional mode
set domain {}
foreach clock {core_clk rx_clk_a rx_clk_b} {
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
      error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
}

# Mark the first stage of every synchronizer: a flop fed, through buffers at most, by a flop of another domain
proc is_first_stage {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[dict exists $domain $driver]} {
      return [expr {[dict get $domain $driver] ne [dict get $domain $inst]}]
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Move the last flop that is not a synchronizer's first stage to the end of a chain
proc end_off_first_stage {chain flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0 && [is_first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# Connect the first SI to the head net and each flop's QN to the next SI; return the last QN net
proc stitch {head flops} {
  set source $head
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create [block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $source
    }
  }
  return $source
}

# Sum the distances between the flops of a chain, in um
proc hop_wire {flops} {
  set total 0
  set previous {}
  foreach inst $flops {
    set point [inst_center $inst]
    if {[llength $previous]} {
      set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [microns $total]
}

# Order a chain east along the south half of its region and back west along the north half,
# snaking through 5 um columns, so that both ends lie toward the scan pins on the west edge
proc chain_order {flops} {
  set column [dbu 5.0]
  set centers [lmap inst $flops { list $inst {*}[inst_center $inst] }]
  set heights [lsort -integer [lmap entry $centers { lindex $entry 2 }]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set outward {}
  set inward {}
  foreach entry $centers {
    lassign $entry inst x y
    set slot [expr {$x / $column}]
    if {$y < $middle} {
      lappend outward [list $inst $slot [expr {$slot % 2 ? -$y : $y}]]
    } else {
      lappend inward [list $inst [expr {-$slot}] [expr {$slot % 2 ? $y : -$y}]]
    }
  }
  set ordered {}
  foreach half [list $outward $inward] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Take a scan output port off the constant that synthesis tied it to, which may be shared with other loads
proc free_scan_output {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "NULL" && ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    error "[$port getName] is driven by [$driver getName], not by a tie"
  }
  $port disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif {[$net getName] eq [$port getName]} {
    $net rename "[string map {[ _ ] {}} [$port getName]]_constant"
  }
}

# Follow a net through buffers to the scan inputs that it feeds
proc scan_inputs_fed {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
      lappend found $term
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lappend found {*}[scan_inputs_fed [output_net $inst]]
    }
  }
  return $found
}

# Trace a stitched chain from its scan_in port; return the net at the first SI and the flops in order
proc traced_chain {chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set head NULL
  set flops {}
  set seen {}
  while {$net ne "NULL"} {
    set loads [scan_inputs_fed $net]
    if {![llength $loads]} break
    if {[llength $loads] > 1} {
      error "scan chain $chain forks after [llength $flops] flops, at [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $seen $inst]} {
      error "scan chain $chain loops back to [$inst getName]"
    }
    dict set seen $inst 1
    if {$head eq "NULL"} {
      set head [[lindex $loads 0] getNet]
    }
    lappend flops $inst
    set net [output_net $inst]
  }
  if {![llength $flops]} {
    error "scan chain $chain has no flop behind scan_in\[$chain\]"
  }
  return [list $head $flops]
}

# Find the pin that carries a chain's last QN toward its scan_out port, behind the port's buffers
proc scan_out_tail {chain} {
  set term [[block] findBTerm "scan_out\[$chain\]"]
  set net [$term getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $term $driver]
    }
    set term [$driver findITerm A]
    set net [$term getNet]
  }
}

# Remove buffers left driving nothing once the scan inputs behind them have moved
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set inputs {}
    foreach net [lsort -unique $nets] {
      if {[llength [$net getBTerms]]} continue
      set driver NULL
      set loaded 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } else {
          set loaded 1
        }
      }
      if {$loaded || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
      lappend inputs [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets [lsearch -all -inline -not $inputs NULL]
  }
  return $removed
}

# List the clock tree cells above a leaf net, from the root down: buffers and clock gates up to the scan mux
proc tree_path {net} {
  set path {}
  for {set level 0} {$level < 40} {incr level} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } else {
      break
    }
    set path [linsert $path 0 $driver]
    set net [$input getNet]
  }
  return $path
}

# Compare the branch lists of two leaves, the later subtree first
proc compare_keys {left right} {
  foreach a $left b $right {
    if {$a eq ""} { return -1 }
    if {$b eq ""} { return 1 }
    lassign $a a_arrival a_name
    lassign $b b_arrival b_name
    if {$a_arrival != $b_arrival} {
      return [expr {$a_arrival > $b_arrival ? -1 : 1}]
    }
    if {$a_name ne $b_name} {
      return [string compare $a_name $b_name]
    }
  }
  return 0
}

# Order a chain by clock leaf: the flops on one leaf net together, and the leaves in the order of a walk
# down the clock tree, so that consecutive leaves share as much of the tree as they can. On the shared part
# the early and late derates cancel, and a hop between leaves only sees the spread of its last branches.
# At every branch the subtree with the latest leaf comes first.
proc leaf_order {flops arrivals} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }

  # Find each leaf's mean arrival and the tree cells above it
  set leaf_arrival {}
  set paths {}
  set subtree_arrival {}
  dict for {net members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $arrivals $inst]}]
    }
    set arrival [expr {$sum / [llength $members]}]
    set path [tree_path $net]
    dict set leaf_arrival $net $arrival
    dict set paths $net $path
    foreach cell $path {
      if {![dict exists $subtree_arrival $cell] || [dict get $subtree_arrival $cell] < $arrival} {
        dict set subtree_arrival $cell $arrival
      }
    }
  }

  # Sort the leaves by their branches, the latest subtree first at every branch
  set keyed {}
  dict for {net path} $paths {
    set key [lmap cell $path { list [dict get $subtree_arrival $cell] [$cell getName] }]
    lappend key [list [dict get $leaf_arrival $net] [$net getName]]
    lappend keyed [list $net $key]
  }
  set sequence [lmap entry [lsort -command {apply {{a b} { compare_keys [lindex $a 1] [lindex $b 1] }}} $keyed] { lindex $entry 0 }]

  # Walk each leaf from the flop nearest the previous one
  set ordered {}
  set point {}
  foreach net $sequence {
    set rest [dict get $leaves $net]
    if {![llength $point]} {
      set point [inst_center [lindex [lsort -integer -index 1 [lmap inst $rest { list $inst {*}[inst_center $inst] }]] 0 0]]
    }
    while {[llength $rest]} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $rest {
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $rest $best]
      lappend ordered $inst
      set point [inst_center $inst]
      set rest [lreplace $rest $best $best]
    }
  }
  return $ordered
}

set chains {}
switch $scan_stitch_step {
  location {
    # Sort the flops of the chains by domain
    set core_flops {}
    set chain_flops [dict create $rx_a_chain {} $rx_b_chain {}]
    foreach inst [[block] getInsts] {
      if {![is_scan_flop $inst]} continue
      if {![dict exists $domain $inst]} {
        error "scan flop [$inst getName] has no functional clock"
      }
      switch [dict get $domain $inst] {
        core_clk { lappend core_flops $inst }
        rx_clk_a { dict lappend chain_flops $rx_a_chain $inst }
        rx_clk_b { dict lappend chain_flops $rx_b_chain $inst }
      }
    }

    # Split the core flops into horizontal bands of equal count, one chain each, south to north
    set by_height [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[lrange [inst_center $inst] 1 1] }]]
    set band_size [expr {int(ceil(double([llength $by_height]) / [llength $core_chains]))}]
    foreach chain $core_chains {
      set first [expr {$chain * $band_size}]
      dict set chain_flops $chain [lmap entry [lrange $by_height $first [expr {$first + $band_size - 1}]] { lindex $entry 0 }]
    }

    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
      set flops [chain_order [dict get $chain_flops $chain]]
      if {![llength $flops]} {
        error "scan chain $chain has no flops"
      }
      set flops [end_off_first_stage $chain $flops]

      # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
      set head [[[block] findBTerm "scan_in\[$chain\]"] getNet]
      if {$head eq "NULL"} {
        set head [odb::dbNet_create [block] "scan_in\[$chain\]"]
        [[block] findBTerm "scan_in\[$chain\]"] connect $head
      }
      set last [stitch $head $flops]
      set port [[block] findBTerm "scan_out\[$chain\]"]
      free_scan_output $port
      $port connect $last
      dict set chains $chain $flops
    }
  }

  clock_leaf {
    # Read each register's clock arrival, the earliest over the loaded corners
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      set value [get_property $pin arrival_min_rise]
      if {[string is double -strict $value]} {
        dict set arrivals [[sta::sta_to_db_pin $pin] getInst] $value
      }
    }

    set moved_nets {}
    set chained 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
      lassign [traced_chain $chain] head flops
      lassign [scan_out_tail $chain] tail last_flop
      if {$last_flop ne [lindex $flops end]} {
        error "scan chain $chain does not end on scan_out\[$chain\]"
      }
      set clock [dict get $domain [lindex $flops 0]]
      foreach inst $flops {
        if {![dict exists $arrivals $inst]} {
          error "scan flop [$inst getName] has no clock arrival"
        }
        if {[dict get $domain $inst] ne $clock} {
          error "scan chain $chain holds [$inst getName] on [dict get $domain $inst] among flops on $clock"
        }
      }
      set before [hop_wire $flops]

      # Restitch in leaf order, and move the scan_out connection to the new last flop
      set ordered [end_off_first_stage $chain [leaf_order $flops $arrivals]]
      foreach inst $flops {
        set term [$inst findITerm SI]
        lappend moved_nets [$term getNet]
        $term disconnect
      }
      set last [stitch $head $ordered]
      if {[$tail getNet] ne $last} {
        lappend moved_nets [$tail getNet]
        $tail disconnect
        $tail connect $last
      }

      # Count the hops to a later clock
      set later 0
      set latest_rise 0.0
      for {set index 1} {$index < [llength $ordered]} {incr index} {
        set rise [expr {[dict get $arrivals [lindex $ordered $index]] - [dict get $arrivals [lindex $ordered $index-1]]}]
        if {$rise > 0} {
          incr later
          set latest_rise [expr {max($latest_rise, $rise)}]
        }
      }
      puts [format "Scan chain %d reordered by clock leaf: %d flops, hop wire %.0f um from %.0f um, %d hops to a later clock, at most %.1f ps later" \
        $chain [llength $ordered] [hop_wire $ordered] $before $later $latest_rise]
      dict set chains $chain $ordered
      incr chained [llength $ordered]
    }
    set removed [remove_idle_buffers [lsearch -all -inline -not $moved_nets NULL]]
    puts "Scan reorder removed $removed idle buffers"

    # Hold every scan flop to exactly one chain
    set scan_flops 0
    foreach inst [[block] getInsts] {
      incr scan_flops [is_scan_flop $inst]
    }
    if {$chained != $scan_flops} {
      error "the chains hold $chained flops of $scan_flops scan flops"
    }
  }

  default {
    error "unknown scan_stitch_step $scan_stitch_step"
  }
}

# Write the chain order and the report
set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %7s %11s  %-40s %s" chain clock length leaves hop_wire_um first last]
set order [open $build_dir/scan_chains.order w]
puts $order "# chain position instance, position 0 next to scan_in"
dict for {chain flops} $chains {
  set position 0
  set leaves {}
  foreach inst $flops {
    puts $order "$chain $position [$inst getName]"
    dict set leaves [[$inst findITerm CLK] getNet] 1
    incr position
  }
  set clock [dict get $domain [lindex $flops 0]]
  puts $report [format "%-6d %-9s %7d %7d %11.0f  %-40s %s" $chain $clock [llength $flops] [dict size $leaves] [hop_wire $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "Scan chain $chain on $clock: [llength $flops] flops"
}
close $report
close $order

remove_idle_ties
