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

proc write_names {file names} {
  set handle [open $file w]
  puts $handle [join [dict keys $names] \n]
  close $handle
}

# Route the changed nets in the whole database, in a session of its own, which also checks the routing and
# saves the stage's database. The session routes some routed nets again as well, for their pin access, and
# lists every net that it routed.
write_db $build_dir/6_5_eco.unrouted.odb
write_names $build_dir/6_5_eco.nets $touched
set outputs [lmap name {odb spef func.sdc shift.sdc rerouted check.boxes} { string cat $build_dir/6_5_eco. $name }]
file delete {*}$outputs
set log $build_dir/6_5_eco.route.log
set command "set -o pipefail; [info nameofexecutable] -no_init -exit flow/eco_route.tcl 2>&1 | tee $log"
set failed [catch {exec bash -c $command >@ stdout 2>@ stderr}]
file delete $build_dir/6_5_eco.unrouted.odb
if {$failed || ![file exists $build_dir/6_5_eco.odb]} {
  file delete {*}$outputs
  error "ECO: the routing session failed and left no ECO database, see $log"
}

# Take in the nets that the session routed beside the changed ones
set handle [open $build_dir/6_5_eco.rerouted]
foreach name [split [string trim [read $handle]] \n] {
  dict set touched $name [[block] findNet $name]
}
close $handle
puts "ECO: [dict size $touched] nets rerouted"

# Check the boxes around the rerouted nets for corner spacing, which the router's count may leave out. A
# marker fails the stage and removes its database.
set handle [open $build_dir/6_5_eco.check.boxes]
set boxes [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
close $handle
set markers [corner_markers $build_dir/6_5_eco.odb $boxes [dict keys $touched]]
if {[llength $markers] > 0} {
  file delete {*}$outputs
  error "ECO: [llength $markers] corner spacing markers around the rerouted nets"
}

# Time the saved result on its extracted wires
extract_routed $build_dir/6_5_eco.odb $build_dir/6_5_eco.spef
read_extracted $build_dir/6_5_eco.spef
report_slacks "after the ECO"
