# Clock branch splitting

# Split the core_clk tree nets that drive other clock buffers and have a slew above the limit at SS, more
# than eight loads or more than 80 um of extent. The loads are cut along the longer side of their box
# into parts, and each part but the nearest moves to a copy of the driver, fed from the driver's own
# input, so that every sink keeps its depth. The copy stands halfway between the driver and its part. It is
# inserted below the driver, which the estimator follows, and then moved up through odb, as in
# mend_clock_pins. Estimate the wires again after the call.

# Halve a group of loads along the longer side of its box until no part has more than the given count
proc split_loads {terms count} {
  if {[llength $terms] <= $count} {
    return [list $terms]
  }
  set xs [lmap term $terms { lindex [term_location $term] 0 }]
  set ys [lmap term $terms { lindex [term_location $term] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index 1 [lmap term $terms { list $term [lindex [term_location $term] $axis] }]] { lindex $item 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $count] [split_loads [lrange $sorted $half end] $count]]
}

proc split_branch_nets {limit prefix {max_loads 8} {max_extent 80.0}} {
  global core_mux

  # Collect the slow branch nets below the tree root
  set slow {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_0_* $name] || [string match clkbuf_regs_* $name]} continue
    if {[tree_head $inst] ne $core_mux} continue
    set loads {}
    set buffers 0
    set worst 0.0
    foreach term [[output_net $inst] getITerms] {
      if {![$term isInputSignal]} continue
      if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        incr buffers
      }
      set slew [get_property [sta::find_pin [term_name $term]] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
      lappend loads $term
    }
    set box [[output_net $inst] getTermBBox]
    set extent [microns [expr {[$box dx] + [$box dy]}]]
    if {$buffers && [llength $loads] > 1 && ($worst > $limit || [llength $loads] > $max_loads || $extent > $max_extent)} {
      lappend slow $inst $loads
    }
  }

  # Give each part but the nearest a copy of its driver
  set copies {}
  set index 0
  foreach {driver loads} $slow {
    lassign [term_location [$driver findITerm Y]] driver_x driver_y
    set parts [lsort -real -index 0 [lmap part [split_loads $loads [expr {min($max_loads, ([llength $loads] + 1) / 2)}]] {
      lassign [center $part] x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $part
    }]]
    foreach item [lrange $parts 1 end] {
      lassign $item distance x y part
      set location [list [microns [expr {($x + $driver_x) / 2}]] [microns [expr {($y + $driver_y) / 2}]]]
      set pins [lmap term $part { sta::find_pin [term_name $term] }]
      insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins -location $location \
        -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_$index
      lappend copies $driver [net_driver [[lindex $part 0] getNet]]
      incr index
    }
  }
  reconnect_copies $copies
  puts "clock split: [expr {[llength $slow] / 2}] branch nets above [format %.1f $limit] ps split into [expr {[llength $copies] / 2}] more parts"
}
