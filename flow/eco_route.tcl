# Routing of the ECO's changed nets
source flow/common.tcl
read_physical_views
read_def $build_dir/6_5_eco.patched.def

set handle [open $build_dir/6_5_eco.nets]
set changed {}
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name 1
}
close $handle

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  global paths path path_shape
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [concat $shapes [wire_patches $wire]]
}

# Return a wire's patches as boxes. The path iterator leaves them out, so their offsets are read from the
# raw wire data (opcode 0x0e and three operands) and placed at the point and on the layer where the
# decoder meets each of them (opcode 8).
proc wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
      lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
    }
  }
  if {![llength $offsets]} {
    return {}
  }

  # Place each patch at the decoder's point and layer
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode != 8} continue
    lassign [$decoder getPoint] x y
    lassign [lindex $offsets [llength $patches]] x1 y1 x2 y2
    lappend patches [list box [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  if {[llength $patches] != [llength $offsets]} {
    error "ECO route: [llength $offsets] patches in the wire data of [[$wire getNet] getName], [llength $patches] decoded"
  }
  return $patches
}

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
    puts $handle [list [lindex $shape 0] [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
  }
}
close $handle
puts "ECO route: [drt::detailed_route_num_drvs] routing violations"
