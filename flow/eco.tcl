# Timing ECO on the routed database
source flow/common.tcl
source flow/clock_pins.tcl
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

# Extract a routed database in a session of its own. Extraction rewrites the wire of every net in the
# database it runs in, and saved after it, a database gave the DEF writer segments a few nanometres long,
# which the GDS stream dropped on 22 nets.
proc extract_routed {db spef} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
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

# Give every tie load a tie cell of its own. Synthesis maps each constant to one tie cell, and the flow had
# no tie fanout repair before this stage, so one TIEHIx1 drove 138 pins over a long wire.
repair_tie_fanout -separation 1.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
remove_idle_ties

# Mend clock pins slower than 50 ps at SS. The tree and global route stages should leave none. The placer's
# grid must be set up before insert_buffer takes a location, so the new tie cells are legalized first.
legalize_changed
mend_clock_pins 50.0 clock_far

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

# Return the held nets that the router's violation report names
proc nets_in_violations {report touched} {
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {srcs:(.*)} $line - sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regsub {^net:} $source {} name]} continue

      # Try the name as the report writes it, then with its brackets unescaped
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [[block] findNet [string map {\\[ [ \\] ]} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  return $nets
}

# Route the changed nets in a session of its own that holds every other net as special wiring. Here the
# detailed router would load every routed net into the workers of every tile, so that even a small ECO cost
# as much as the first iteration of a full route. A held wire cannot give way, so where violations remain,
# the held nets that they name are destroyed as well and the round is run again.
for {set round 1} {$round <= 3} {incr round} {
  write_def $build_dir/6_5_eco.patched.def
  set handle [open $build_dir/6_5_eco.nets w]
  puts $handle [join [dict keys $touched] \n]
  close $handle
  set ::env(ECO_ROUTE_ITERATIONS) [expr {$round < 3 ? 20 : 64}]
  puts "ECO: routing round $round, [dict size $touched] nets"
  exec [info nameofexecutable] -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr

  set handle [open $build_dir/6_5_eco.wires]
  set violations [lindex [gets $handle] 1]
  close $handle
  if {$violations == 0} break
  set freed [nets_in_violations $build_dir/6_5_eco.drc.rpt $touched]
  puts "ECO: round $round left $violations violations, which name [dict size $freed] held nets"
  if {[dict size $freed] == 0} break
  destroy_wires $freed
  set touched [dict merge $touched $freed]
}

# Rebuild each changed net's wire from the routed shapes, one path a shape. A box as wide as its layer's wire
# becomes a segment with the default extension, any other box a patch.
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
set net NULL
set handle [open $build_dir/6_5_eco.wires]
while {[gets $handle line] >= 0} {
  switch [lindex $line 0] {
    violations {
      set violations [lindex $line 1]
    }
    net {
      if {$net ne "NULL"} {
        $encoder end
      }
      set net [[block] findNet [lindex $line 1]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
    }
    via {
      lassign $line - via_name x y
      set tech_via [$tech findVia $via_name]
      if {$tech_via ne "NULL"} {
        $encoder newPath [$tech_via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $tech_via
      } else {
        set via [[block] findVia $via_name]
        if {$via eq "NULL"} {
          error "ECO: via $via_name of net [$net getName] is not in the database"
        }
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addVia $via
      }
    }
    box {
      lassign $line - layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      set half [expr {[$layer getWidth] / 2}]
      $encoder newPath $layer ROUTED
      if {2 * $half == $y2 - $y1 && $x2 - $x1 > 2 * $half} {
        $encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
        $encoder addPoint [expr {$x2 - $half}] [expr {$y1 + $half}]
      } elseif {2 * $half == $x2 - $x1 && $y2 - $y1 > 2 * $half} {
        $encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
        $encoder addPoint [expr {$x1 + $half}] [expr {$y2 - $half}]
      } else {
        $encoder addPoint $x1 $y1
        $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
      }
    }
  }
}
if {$net ne "NULL"} {
  $encoder end
}
close $handle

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
