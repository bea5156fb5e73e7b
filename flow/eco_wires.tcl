# Wire shapes of the ECO stage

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

# Write a shape by names, as the routing session hands it to the ECO database
proc shape_record {shape} {
  return [list [lindex $shape 0] [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
}

# Build a net's wire from shape records, one path a shape. A box as wide as its layer's wire becomes a
# segment with the default extension, any other box a patch.
proc rebuild_wire {net records} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach record $records {
    switch [lindex $record 0] {
      via {
        lassign $record - via_name x y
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
        lassign $record - layer_name x1 y1 x2 y2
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
      default {
        error "ECO: unknown shape record $record of net [$net getName]"
      }
    }
  }
  $encoder end
}
