# Timing ECO on the routed database
source flow/common.tcl
source flow/clock_pins.tcl
source flow/extraction.tcl
source flow/eco_wires.tcl
read_db $build_dir/6_4_route.odb
read_timing_views {slow fast}
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_cells

proc report_slacks {label} {
  foreach {scene path_delay} {slow max fast max slow min fast min} {
    puts "ECO: $label, $path_delay at $scene"
    report_checks -path_delay $path_delay -scenes $scene -format slack_only -digits 2
  }
}

proc routable_nets_without_wires {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Record each net's connections, so that every net whose pins change can be rerouted
proc net_connections {} {
  set connections {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Legalize only new and resized cells; the others are locked in place meanwhile
proc legalize_changed {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::before [$inst getName]]} continue
    set now [[$inst getBBox] xMin],[[$inst getBBox] yMin],[[$inst getMaster] getName]
    if {[dict get $::before [$inst getName]] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Read the extracted wires into each corner. Read once without a corner into a session of both corners,
# the SPEF of run closure-first gave a worst hold slack at FF of -2.59 ps where sign-off read -1.10 ps; read
# into each corner, it gave -1.10 ps on the same endpoint.
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Time on the extracted wires. They reach the timing corners only through a SPEF: extract_parasitics alone
# leaves the slow and fast corners without wires.
extract_routed $build_dir/6_4_route.odb $build_dir/6_4_route.spef
read_extracted $build_dir/6_4_route.spef
read_repair_constraints
report_slacks "routed"

# Note where every cell stands and what every net connects
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getBBox] xMin],[[$inst getBBox] yMin],[[$inst getMaster] getName]
}
set connections_before [net_connections]

# Repair tie fanout only if a tie cell drives more than one pin. Global placement gave each tie load its own
# tie cell, and repair_tie_fanout would replace every tie cell again and reroute all their nets.
set shared_ties 0
foreach inst [[block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  if {$net ne "NULL" && [llength [net_load_pins $net]] > 1} {
    incr shared_ties
  }
}
puts "ECO: $shared_ties tie cells drive more than one pin"
if {$shared_ties} {
  repair_tie_fanout -separation 1.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
  repair_tie_fanout -separation 1.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
  remove_idle_ties
}

# Take a delay cell out of a lane, joining its output pins to its input net, which is then no longer than
# the two nets it replaces.
proc bypass_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Balance the forwarded clocks and trim late receive bits on the extracted wires, in a session of the slow
# corner alone
set ::env(ECO_LANES_DB) $build_dir/6_4_route.odb
set ::env(ECO_LANES_SPEF) $build_dir/6_4_route.spef
set ::env(ECO_LANES_RESULT) $build_dir/6_5_eco.lanes
exec [info nameofexecutable] -no_init -exit flow/eco_lanes.tcl >@ stdout 2>@ stderr
set handle [open $build_dir/6_5_eco.lanes]
foreach line [split [string trim [read $handle]] \n] {
  foreach name [lrange $line 2 end] {
    bypass_cell [[block] findInst $name]
    puts "ECO: $name taken out of [lindex $line 0]"
  }
}
close $handle

# Mend clock pins slower than 50 ps at SS. The tree and global route stages should leave none. The placer's
# grid must be set up before insert_buffer takes a location, so the new tie cells are legalized first.
legalize_changed
mend_clock_pins 50.0 clock_far

# Ask the scan input paths for 15 ps more hold in this session only. Shift times them from the mean scan_clk
# arrival, which read the core chains' first flop 7.3 ps worse than func at FF on the global routes of run
# next-pass-route (-3.9 against +3.4 ps), and no repair on the routed database sees shift.
set scan_hold_extra 15
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$scan_hold_extra}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
foreach {group chain} {a 6 b 7} {
  set_input_delay {*}[at_mean_arrival rx_clk_$group] -min [expr {-$scan_hold_extra}] [get_ports scan_in[$chain]]
}

# Repair slew, setup and hold on the extracted wires. The routed database misses hold at FF on a few dozen
# endpoints at most, so one percent of the cells in buffers is ample.
repair_design_with_test_mode
repair_timing -setup -setup_margin 0
set eco_hold_margin 5
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
report_slacks "repaired, before rerouting"

# Legalize the new and resized cells
legalize_changed

# Destroy the wires of every net on a moved, resized or new cell, and of every net whose pins changed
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
dict for {name pins} [net_connections] {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    dict set touched $name [[block] findNet $name]
  }
}
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $touched
puts "ECO: [dict size $touched] nets on moved, resized or new cells"

# Rebuild each routed net's wire from the shapes that the routing session wrote. Return the session's
# violation count.
proc splice_wires {file} {
  set net NULL
  set spliced 0
  set records {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
      violations {
        set violations [lindex $line 1]
      }
      net {
        if {$net ne "NULL"} {
          rebuild_wire $net $records
        }
        set net [[block] findNet [lindex $line 1]]
        set records {}
        incr spliced
      }
      default {
        lappend records $line
      }
    }
  }
  if {$net ne "NULL"} {
    rebuild_wire $net $records
  }
  close $handle
  puts "ECO: wires of $spliced nets spliced into the database"
  return $violations
}

proc write_names {file names} {
  set handle [open $file w]
  puts $handle [join [dict keys $names] \n]
  close $handle
}

# Read the markers of a router rule report. Return each as a dict of its type, the ordinary nets that it
# names, whether a routing blockage is among its sources, and its layer and box in database units. The
# router writes a marker's box after its sources, and a marker without a readable box there is an error.
proc read_markers {report} {
  set unit [[block] getDbUnitsPerMicron]
  set markers {}
  set type ""
  set marker {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    set heading [regexp {violation type: (.*)} $line - next_type]
    set listing [regexp {srcs:(.*)} $line - sources]
    if {($heading || $listing) && [dict size $marker] > 0} {
      close $handle
      error "ECO: a [dict get $marker type] marker in $report has no box"
    }
    if {$heading} {
      set type $next_type
    } elseif {$listing} {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regsub {^net:} $source {} name]} continue

        # Try the name as the report writes it, then with its brackets unescaped
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
          set net [[block] findNet [string map {\\[ [ \\] ]} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
      set marker [dict create type $type nets $nets obstruction [string match *obstruction:* $sources]]
    } elseif {[dict size $marker] > 0 && [string match *bbox* $line]} {
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - x1 y1 x2 y2 layer]} {
        close $handle
        error "ECO: cannot read the box of a marker in $report from: $line"
      }
      dict set marker layer $layer
      dict set marker box [list [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]]
      lappend markers $marker
      set marker {}
    }
  }
  close $handle
  if {[dict size $marker] > 0} {
    error "ECO: a [dict get $marker type] marker in $report has no box"
  }
  return $markers
}

# Return every ordinary net that a router rule report names
proc nets_in_report {report} {
  set nets {}
  foreach marker [read_markers $report] {
    set nets [dict merge $nets [dict get $marker nets]]
  }
  return $nets
}

# Return boxes that cover the shapes of the given nets, grown by a micron: runs of up to five 8 um squares
# of a grid along each row, so that the rule checker takes each box in a few seconds
proc wire_boxes {nets} {
  set unit [[block] getDbUnitsPerMicron]
  set grow $unit
  set step [expr {8 * $unit}]
  set squares {}
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "box"} {
        lassign $shape - - x1 y1 x2 y2
      } else {
        lassign $shape - - x1 y1
        lassign $shape - - x2 y2
      }
      for {set x [expr {($x1 - $grow) / $step}]} {$x <= ($x2 + $grow) / $step} {incr x} {
        for {set y [expr {($y1 - $grow) / $step}]} {$y <= ($y2 + $grow) / $step} {incr y} {
          dict set squares $y $x 1
        }
      }
    }
  }
  set boxes {}
  dict for {y row} $squares {
    set columns [lsort -integer [dict keys $row]]
    set start [lindex $columns 0]
    set last $start
    foreach x [concat [lrange $columns 1 end] end] {
      if {$x ne "end" && $x == $last + 1 && $x - $start < 5} {
        set last $x
        continue
      }
      lappend boxes [list [expr {$start * $step}] [expr {$y * $step}] [expr {($last + 1) * $step}] [expr {($y + 1) * $step}]]
      set start $x
      set last $x
    }
  }
  return $boxes
}

# Check the boxes around the given nets with the router's rule checker, in four sessions side by side.
# Return the nets of the corner spacing markers that name one of them, and each such marker's box grown by
# 0.02 um on its layer, with the names of the marker's nets.
proc corner_markers {nets} {
  global build_dir
  set boxes [wire_boxes $nets]
  write_db $build_dir/6_5_eco.check.odb
  set sessions 4
  set commands {}
  for {set session 0} {$session < $sessions} {incr session} {
    set handle [open $build_dir/6_5_eco.check$session.boxes w]
    for {set index $session} {$index < [llength $boxes]} {incr index $sessions} {
      puts $handle [lindex $boxes $index]
    }
    close $handle
    lappend commands "ECO_CHECK_DB=$build_dir/6_5_eco.check.odb ECO_CHECK_BOXES=$build_dir/6_5_eco.check$session.boxes\
      ECO_CHECK_REPORT=$build_dir/6_5_eco.check$session.rpt [info nameofexecutable] -no_init -exit flow/eco_check.tcl\
      > $build_dir/6_5_eco.check$session.log 2>&1 &"
  }
  puts "ECO: checking [llength $boxes] boxes around [dict size $nets] nets in $sessions sessions"
  exec bash -c "[join $commands \n]\nstatus=0; for job in \$(jobs -p); do wait \$job || status=1; done; exit \$status" >@ stdout 2>@ stderr
  file delete $build_dir/6_5_eco.check.odb

  # Keep the corner spacing markers that name a rerouted net
  set grow [expr {round(0.02 * [[block] getDbUnitsPerMicron])}]
  set markers {}
  set named {}
  for {set session 0} {$session < $sessions} {incr session} {
    foreach marker [read_markers $build_dir/6_5_eco.check$session.rpt] {
      set ours [dict filter [dict get $marker nets] script {name -} { dict exists $nets $name }]
      if {[dict get $marker type] ne "Corner Spacing" || [dict size $ours] == 0} continue
      set named [dict merge $named $ours]
      lassign [dict get $marker box] x1 y1 x2 y2
      lappend markers [list [dict get $marker layer] [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] \
        [expr {$y2 + $grow}] [dict keys [dict get $marker nets]]]
    }
  }
  puts "ECO: [llength $markers] corner spacing markers name [dict size $named] rerouted nets"
  return [list $named $markers]
}

# Return the boxes, in database units, of the router's violations against a routing blockage
proc blockage_violations {report} {
  set boxes {}
  foreach marker [read_markers $report] {
    if {[dict get $marker obstruction]} {
      lappend boxes [list [dict get $marker layer] {*}[dict get $marker box]]
    }
  }
  return $boxes
}

# Route the changed nets in a session of its own that holds every other net as special wiring. Here the
# detailed router would load every routed net into the workers of every tile, so that even a small ECO cost
# as much as the first iteration of a full route. A held wire cannot give way, and the router does not judge
# corner spacing against held wiring (13 markers in run closure-second). So after each round the rule
# checker looks at the rerouted nets in the spliced database. Each rerouted net that one of its corner
# spacing markers names is routed again, with a routing blockage over every marker found so far, and so is
# each held net that the router's own violations name. Where the router runs into a blockage, the blockage
# is dropped and both nets of its marker are routed again, which lets the router judge them against each
# other, and so are both nets of a marker that names a net marked in an earlier round. Six rounds at most.
set rerouted $touched
set routing $touched
set blockages {}
set marked {}
set eco_route_rounds 6
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  destroy_wires $routing
  write_def $build_dir/6_5_eco.patched.def
  write_names $build_dir/6_5_eco.nets $routing
  set handle [open $build_dir/6_5_eco.blockages w]
  puts $handle [join $blockages \n]
  close $handle
  set ::env(ECO_ROUTE_ITERATIONS) [expr {$round < $eco_route_rounds ? 20 : 64}]
  puts "ECO: routing round $round, [dict size $routing] nets, [llength $blockages] blockages"
  exec [info nameofexecutable] -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr
  set violations [splice_wires $build_dir/6_5_eco.wires]

  # Route again the nets of the corner markers, both nets of a marker that names a net marked before, and
  # the nets of the violations
  lassign [corner_markers $routing] named markers
  set routing $named
  foreach marker $markers {
    set names [lindex $marker 5]
    if {[llength [lmap name $names { expr {[dict exists $marked $name] ? $name : [continue]} }]] > 0} {
      foreach name $names {
        dict set routing $name [[block] findNet $name]
      }
    }
  }
  dict for {name -} $named {
    dict incr marked $name
  }
  lappend blockages {*}$markers
  if {$violations > 0} {
    set routing [dict merge $routing [nets_in_report $build_dir/6_5_eco.drc.rpt]]

    # Drop each blockage that a violation touches, and route both nets of its marker again without it
    set touching [blockage_violations $build_dir/6_5_eco.drc.rpt]
    set kept {}
    foreach blockage $blockages {
      lassign $blockage layer x1 y1 x2 y2 names
      set hit 0
      foreach box $touching {
        lassign $box box_layer bx1 by1 bx2 by2
        if {$box_layer eq $layer && $bx1 <= $x2 && $bx2 >= $x1 && $by1 <= $y2 && $by2 >= $y1} {
          set hit 1
        }
      }
      if {!$hit} {
        lappend kept $blockage
        continue
      }
      foreach name $names {
        dict set routing $name [[block] findNet $name]
      }
    }
    puts "ECO: [expr {[llength $blockages] - [llength $kept]}] blockages dropped where the router ran into them"
    set blockages $kept
  }
  puts "ECO: round $round left $violations routing violations and [llength $markers] corner markers, [dict size $routing] nets to route again"
  if {[dict size $routing] == 0} break
  set rerouted [dict merge $rerouted $routing]
}
puts "ECO: [dict size $rerouted] nets rerouted in [expr {min($round, $eco_route_rounds)}] rounds"
if {[dict size $routing] > 0} {
  puts "ECO: after $eco_route_rounds rounds, [dict size $routing] nets still lie in corner spacing markers or violations"
}

# Count the last round's violations without those against its blockages, which exist only in the routing
# session. The rule checker has judged corner spacing there, and the router every other rule.
proc violations_without_blockages {report} {
  set count 0
  foreach marker [read_markers $report] {
    if {![dict get $marker obstruction]} {
      incr count
    }
  }
  return $count
}
if {$violations > 0} {
  set violations [violations_without_blockages $build_dir/6_5_eco.drc.rpt]
  puts "ECO: $violations routing violations against other than the routing session's blockages"
}

# Check the routing
set unrouted [llength [routable_nets_without_wires]]
set antenna_nets [check_antennas -report_file $build_dir/6_5_eco.antenna.rpt]
puts "ECO: $unrouted nets unrouted, $violations routing violations, $antenna_nets nets with antenna violations"
if {$unrouted > 0 || $violations > 0 || $antenna_nets > 0} {
  error "ECO: the rerouted database is not clean"
}

global_connect
save_stage 6_5_eco

# Time the saved result on its extracted wires
extract_routed $build_dir/6_5_eco.odb $build_dir/6_5_eco.spef
read_extracted $build_dir/6_5_eco.spef
report_slacks "after the ECO"
