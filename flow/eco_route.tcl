# Routing of the ECO's changed nets
source flow/common.tcl
source flow/eco_wires.tcl
if {[info exists ::env(ECO_ROUTE_THREADS)]} {
  set_thread_count $::env(ECO_ROUTE_THREADS)
}
read_db $build_dir/6_5_eco.unrouted.odb

set handle [open $build_dir/6_5_eco.nets]
set changed {}
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name [[block] findNet $name]
}
close $handle

# Find the access points of every pin, which the detailed router then uses as they are
pin_access

# Route again every routed net that a router worker could take in on a pin without an access point, which
# would stop the router with DRT-1231. Such a net ends on the pin at a routing cell boundary where a worker
# once cut it.
set exposed [nets_off_access $changed]
dict for {name entry} $exposed {
  lassign $entry net pin
  puts "ECO route: $name ends on $pin at a routing cell boundary away from its access point, so it is routed again"
  odb::dbWire_destroy [$net getWire]
  dict set changed $name $net
}
puts "ECO route: [dict size $exposed] routed nets routed again for their pin access, [dict size $changed] nets to route"
set handle [open $build_dir/6_5_eco.rerouted w]
puts $handle [join [dict keys $changed] \n]
close $handle

# Give the changed nets guides. Global routing routes only the nets without wires, and the routed nets
# keep theirs.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
global_route -verbose
foreach net [dict values $changed] {
  if {[llength [$net getGuides]] == 0} {
    error "ECO route: global routing gave [$net getName] no guides"
  }
}

# Route them among every other routed net. The router keeps routed nets for its first iterations and
# judges the new wires against all of them, corner spacing included.
detailed_route -no_pin_access -output_drc $build_dir/6_5_eco.drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# Check the routing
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
set unrouted [llength [routable_nets_without_wires]]
set antenna_nets [check_antennas -report_file $build_dir/6_5_eco.antenna.rpt]
puts "ECO route: $unrouted nets unrouted, $violations routing violations, $antenna_nets nets with antenna violations"
if {$unrouted > 0 || $violations > 0 || $antenna_nets > 0} {
  error "ECO route: the rerouted database is not clean"
}

# Write the boxes around the rerouted nets for the rule checker, which runs once this session's memory is
# free
set handle [open $build_dir/6_5_eco.check.boxes w]
puts $handle [join [wire_boxes $changed] \n]
close $handle

global_connect
save_stage 6_5_eco
