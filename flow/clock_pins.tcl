# Clock pin slew mending

# Mend clock pins slower than the limit at SS. Sign-off holds clock pins to 60 ps at TT, and these slews come
# mostly from the wire, so SS reads them only a few percent above TT. A tree buffer below the largest size is
# upsized; the far pins of a largest one move to a copy of it at their center, fed from the same net, so that
# they keep the depth of the other pins. Where more than half of a net's loads are slow, the copy takes the
# half of all its loads farther from the driver instead: a copy of all of them carries the same load, which
# left 21 gate copies on one BUFx16f at 55.6 ps in run cts-fifth. An ICGx4 clock gate is upsized to ICGx5.
# Other clock gates and the transmit delay cells are reported and left alone. The new buffers and nets are
# named with the prefix. Return the number of nets changed, and estimate the wires again after the call. On
# the global routes, pass upsize 0, so that every slow leaf is copied: a cell resized there with no buffer
# inserted in the session stops the estimator with EST-0104.
proc mend_clock_pins {limit prefix {upsize 1}} {
  set next_size {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                 BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set next_gate_size {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

  # Collect the slow pins by net
  set slow_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    dict lappend slow_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    puts "clock pins: [get_full_name $pin] at [format %.1f $slew] ps"
  }

  # Copy the largest buffers first, then upsize the others. Each copy is inserted below its leaf, which the
  # estimator follows, and then moved up to the leaf's input net through odb; a copy made through odb alone
  # stops the estimator with EST-0104, as does a swap of a master through odb on the global routes. The odb
  # edits come last, and the caller estimates again.
  set upsized 0
  set copies {}
  set swaps {}
  dict for {name pins} $slow_pins {
    set driver [net_driver [[block] findNet $name]]
    set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
    if {$upsize && [dict exists $next_size $master]} {
      lappend swaps $driver [dict get $next_size $master]
    } elseif {$upsize && [dict exists $next_gate_size $master]} {
      lappend swaps $driver [dict get $next_gate_size $master]
    } elseif {$master eq "BUFx16f_ASAP7_75t_SL" || [dict exists $next_size $master]} {
      set loads [net_load_pins [[block] findNet $name]]
      if {[llength $loads] > 1 && 2 * [llength $pins] > [llength $loads]} {
        set pins [far_half $loads $driver]
      }
      set index [expr {[llength $copies] / 2}]
      insert_buffer -buffer_cell $master -load_pins $pins -location [center_of $pins] \
        -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_$index
      lappend copies $driver [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    } else {
      puts "clock pins: $name is driven by $master, left as it is"
    }
  }
  foreach {driver master} $swaps {
    replace_cell [$driver getName] $master
    incr upsized
  }
  reconnect_copies $copies
  foreach {driver copy} $copies {
    puts "clock pins: [$copy getName] copies [$driver getName] beside its far pins"
  }
  set split [expr {[llength $copies] / 2}]
  puts "clock pins: [dict size $slow_pins] nets above [format %.1f $limit] ps, $upsized drivers upsized, $split leaves copied"
  return [expr {$upsized + $split}]
}

# Move each copy's input from below its driver to the driver's own input net, so the copy sits at the same
# depth of the tree. insert_buffer puts a copy below its driver, which lets the estimator follow it.
proc reconnect_copies {copies} {
  foreach {driver copy} $copies {
    set input [$copy findITerm A]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
  }
}

# Return the input pins that a net drives
proc net_load_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend pins [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  return $pins
}

# Halve some pins along the longer side of their box and return the half whose center is farther from a cell
proc far_half {pins inst} {
  set points [lmap pin $pins { concat [list $pin] [center_of [list $pin]] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  set distances {}
  foreach part [list $low $high] {
    lassign [center_of $part] part_x part_y
    lappend distances [expr {abs($part_x - $x) + abs($part_y - $y)}]
  }
  return [expr {[lindex $distances 0] > [lindex $distances 1] ? $low : $high}]
}

# Return the mean location of some pins' cells, in microns
proc center_of {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + [microns [$box xMin]] / [llength $pins]}]
    set y [expr {$y + [microns [$box yMin]] / [llength $pins]}]
  }
  return [list $x $y]
}
