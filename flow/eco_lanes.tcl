# Lane delay cells on the extracted wires
source flow/common.tcl
source flow/lane_timing.tcl
read_db $::env(ECO_LANES_DB)

# Load the slow corner alone, since with both corners the generated clocks take a latency that mixes them
read_timing_views slow
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(ECO_LANES_SPEF)

# Return a pin's latest arrival, in ps
proc arrival {pin context} {
  set latest {}
  foreach edge {rise fall} {
    set value [get_property [get_pins $pin] arrival_max_$edge]
    if {[string is double -strict $value] && ($latest eq {} || $value > $latest)} {
      set latest $value
    }
  }
  if {$latest eq {}} {
    error "$context: no arrival at $pin"
  }
  return $latest
}

# Find how many delay cells next to each inverter to take out so that the group's setup and hold slacks
# come closest. The clock tree stage set the cells on placement estimates, before the repair after the tree
# buffered the output flops' scan hops. Each cell moves setup and hold by its delay in opposite directions.
set result [open $::env(ECO_LANES_RESULT).partial w]
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  set ports [get_ports [lmap lane $lanes { string cat tx_lane${lane}_data[*] }]]
  set setup [worst_port_slack $ports max]
  set hold [worst_port_slack $ports min]
  set cells [delay_chain [[[block] findBTerm tx_clk_$group] getNet] tx_clk_${group}_delay_*]
  if {![llength $cells]} {
    error "forwarded clocks: tx_clk_$group has no delay cells"
  }
  set span [expr {[arrival [[lindex $cells 0] getName]/Y "forwarded clocks"] - [arrival [[lindex $cells end] getName]/A "forwarded clocks"]}]
  set cell_delay [expr {$span / [llength $cells]}]
  set count [expr {max(0, min([llength $cells], round(($setup - $hold) / (2.0 * $cell_delay))))}]
  set removed [lmap inst [lrange $cells end-[expr {$count - 1}] end] { $inst getName }]
  if {!$count} {
    set removed {}
  }
  puts [format "forwarded clocks: tx_clk_%s has %d delay cells of %.1f ps, setup slack %.1f ps, hold slack %.1f ps; %d to take out, which leaves about %.1f and %.1f ps" \
    $group [llength $cells] $cell_delay $setup $hold $count [expr {$setup - $count * $cell_delay}] [expr {$hold + $count * $cell_delay}]]
  if {$hold - $setup > 2.0 * $cell_delay} {
    puts "forwarded clocks: tx_clk_$group would need more delay cells, which this stage does not add"
  }
  puts $result "tx_clk_$group $count $removed"
}

# Find the receive bits whose data arrives later than the lane's median by more than one of their own delay
# cells, against their capture clock, and take out whole cells toward the median. The legalizer can scatter
# one bit's chain of delay cells: in run closure-fourth bit 9 of lane 2 read 88.1 ps where the lane's other
# bits read 35.4 to 59.8 ps, and the lane spread 52.6 ps against 50. A trimmed bit still arrives no earlier
# than the median, so its hold stays above the lane's worst.
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  foreach lane $lanes {
    set lags {}
    set registers {}
    for {set bit 0} {$bit < 16} {incr bit} {
      try {
        set lag [receive_lag $lane $bit rx_clk_$group]
      } trap RECEIVE_LAG note {
        error "receive lanes: rx_lane${lane}_data\[$bit\]: $note"
      }
      dict set lags $bit [expr {[dict get $lag data_late] - [dict get $lag clock_late]}]
      dict set registers $bit [dict get $lag register]
    }
    set sorted [lsort -real [dict values $lags]]
    set median [expr {([lindex $sorted 7] + [lindex $sorted 8]) / 2.0}]
    puts [format "receive lanes: lane %d spreads %.1f ps at SS, median %.1f ps" $lane \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}] $median]
    dict for {bit lag} $lags {
      set flop [sta::sta_to_db_inst [get_cells [dict get $registers $bit]]]
      set cells [delay_chain [[$flop findITerm D] getNet] rx_lane${lane}_bit${bit}_delay_*]
      if {[llength $cells] < 4} continue
      set span [expr {[arrival [[lindex $cells 0] getName]/Y "receive lanes"] - [arrival [[lindex $cells end] getName]/A "receive lanes"]}]
      set cell_delay [expr {$span / [llength $cells]}]
      set count [expr {min([llength $cells] - 3, int(floor(($lag - $median) / $cell_delay)))}]
      if {$count < 1} continue
      set removed [lmap inst [lrange $cells 0 [expr {$count - 1}]] { $inst getName }]
      puts [format "receive lanes: rx_lane%d_data\[%d\] lags %.1f ps against the median, cells of %.1f ps; %d to take out" \
        $lane $bit [expr {$lag - $median}] $cell_delay $count]
      puts $result "rx_lane${lane}_data\[$bit\] $count $removed"
    }
  }
}
close $result
file rename -force $::env(ECO_LANES_RESULT).partial $::env(ECO_LANES_RESULT)
