# Routing of the ECO's changed nets
source flow/common.tcl
source flow/eco_wires.tcl
read_physical_views
read_def $build_dir/6_5_eco.patched.def

set handle [open $build_dir/6_5_eco.nets]
set changed {}
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name 1
}
close $handle

# Hold every unchanged net as special wiring. The router then takes its shapes as fixed, and global and
# detailed routing see only the changed nets. From the .odb this session crashes, so it reads the DEF.
set held 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes [$net getWire]] {
    odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held as special wiring, [dict size $changed] to route"

# Block the places of earlier rounds' corner spacing markers
set tech [[ord::get_db] getTech]
set handle [open $build_dir/6_5_eco.blockages]
set blockages [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] {}]
close $handle
foreach blockage $blockages {
  lassign $blockage layer x1 y1 x2 y2
  odb::dbObstruction_create [block] [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
puts "ECO route: [llength $blockages] routing blockages at earlier corner markers"

# Route the changed nets. Global routing takes no capacity off for the held wires, so its guides may run
# over full tracks.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
global_route -verbose
detailed_route -output_drc $build_dir/6_5_eco.drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# Write the changed nets' shapes for the ECO database
set handle [open $build_dir/6_5_eco.wires w]
puts $handle [list violations [drt::detailed_route_num_drvs]]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  puts $handle [list net [$net getName]]
  foreach shape [wire_shapes [$net getWire]] {
    puts $handle [shape_record $shape]
  }
}
close $handle
puts "ECO route: [drt::detailed_route_num_drvs] routing violations"
