# Replay of the router's first iterations on the ECO's routing inputs
# Runs the first three rows of the detailed router's schedule one by one, each over the whole die, as the
# router runs them on a routed database (incremental rip-up), whatever the count of violations. With
# ECO_REPLAY_FIX 1 the session first prepares the nets as flow/eco_route.tcl does.
source flow/common.tcl
source flow/eco_wires.tcl
set_thread_count $::env(ECO_ROUTE_THREADS)
read_db $build_dir/6_5_eco.unrouted.odb

set handle [open $build_dir/6_5_eco.nets]
set changed {}
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name [[block] findNet $name]
}
close $handle

# Prepare the nets as the routing session does
set options {}
if {$::env(ECO_REPLAY_FIX)} {
  pin_access
  dict for {name entry} [nets_off_access $changed] {
    lassign $entry net pin
    puts "replay: $name ends on $pin at a routing cell boundary away from its access point, so it is routed again"
    odb::dbWire_destroy [$net getWire]
  }
  set options -no_pin_access
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
global_route
detailed_route -single_step_dr {*}$options -verbose 1

# Run rows 0 to 2 in incremental rip-up mode (3), with the router's default shape cost of 8
set shape_cost 8
foreach {offset marker_cost} [list 0 0 -2 $shape_cost -5 $shape_cost] {
  puts "replay: worker offset $offset"
  drt::step_dr 7 $offset 3 $shape_cost $marker_cost $shape_cost 0.95 3 1
}
drt::step_end
puts "replay: three rows done, [drt::detailed_route_num_drvs] violations"
