# Wire shapes and rule checks of the ECO stage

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

# Read the markers of a router rule report. Return each as a dict of its type, the ordinary nets that it
# names, and its layer and box in database units. The router writes a marker's box after its sources, and a
# marker without a readable box there is an error.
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
      set marker [dict create type $type nets $nets]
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

# Check boxes of a database with the router's rule checker, in four sessions side by side. Return the
# corner spacing markers that name one of the given nets, as read_markers gives them.
proc corner_markers {db boxes nets} {
  global build_dir
  set sessions 4
  set commands {}
  for {set session 0} {$session < $sessions} {incr session} {
    set handle [open $build_dir/6_5_eco.check$session.boxes w]
    for {set index $session} {$index < [llength $boxes]} {incr index $sessions} {
      puts $handle [lindex $boxes $index]
    }
    close $handle
    lappend commands "ECO_CHECK_DB=$db ECO_CHECK_BOXES=$build_dir/6_5_eco.check$session.boxes\
      ECO_CHECK_REPORT=$build_dir/6_5_eco.check$session.rpt [info nameofexecutable] -no_init -exit flow/eco_check.tcl\
      > $build_dir/6_5_eco.check$session.log 2>&1 &"
  }
  puts "ECO: checking [llength $boxes] boxes around [llength $nets] nets in $sessions sessions"
  exec bash -c "[join $commands \n]\nstatus=0; for job in \$(jobs -p); do wait \$job || status=1; done; exit \$status" >@ stdout 2>@ stderr

  # Keep the corner spacing markers that name a rerouted net
  set markers {}
  for {set session 0} {$session < $sessions} {incr session} {
    foreach marker [read_markers $build_dir/6_5_eco.check$session.rpt] {
      set names [dict keys [dict get $marker nets]]
      set ours [lmap name $names { expr {$name in $nets ? $name : [continue]} }]
      if {[dict get $marker type] ne "Corner Spacing" || [llength $ours] == 0} continue
      lappend markers $marker
      puts "ECO: corner spacing marker on [dict get $marker layer] between [join $names { and }]"
    }
  }
  puts "ECO: [llength $markers] corner spacing markers name a rerouted net"
  return $markers
}

# Return the index range of the grid cells whose closed span meets the span from low to high
proc grid_span {lines low high} {
  set first [lsearch -sorted -integer -bisect $lines $low]
  if {$first > 0 && [lindex $lines $first] == $low} {
    incr first -1
  }
  set first [expr {max($first, 0)}]
  set last [expr {min(max([lsearch -sorted -integer -bisect $lines $high], 0), [llength $lines] - 2)}]
  return [list $first $last]
}

# Return the routed nets, other than those given, whose wire ends on one of their pins at a boundary of the
# global routing cells, with that pin's preferred access point not on both sides of it. The detailed router
# takes a routed net into every worker that its wire crosses, with each pin that a wire end inside the worker
# meets, and stops with DRT-1231 when none of that pin's access points lies inside. Workers are made of whole
# cells. A wire that the router ended on a pin ends on an access point, but one that a worker cut at its edge
# can end on the pin's metal at that edge, short of every access point beyond it. Only the preferred point can
# be read here, so such a net is listed even where another access point of the pin would have served.
proc nets_off_access {skip} {
  set grid [[block] getGCellGrid]
  set die [[block] getDieArea]
  set xs [concat [$grid getGridX] [$die xMax]]
  set ys [concat [$grid getGridY] [$die yMax]]
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue

    # Keep the pins that reach over a cell boundary
    set terms {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      lassign [grid_span $xs [$box xMin] [$box xMax]] x1 x2
      lassign [grid_span $ys [$box yMin] [$box yMax]] y1 y2
      if {$x1 != $x2 || $y1 != $y2} {
        lappend terms $term
      }
    }
    if {![llength $terms]} continue

    set shapes [wire_shapes [$net getWire]]
    foreach term $terms {
      lassign [[$term getInst] getLocation] origin_x origin_y
      set points [lmap point [$term getPrefAccessPoints] {
        lassign [$point getPoint] x y
        list [expr {$origin_x + $x}] [expr {$origin_y + $y}]
      }]
      foreach region [pin_contacts $term $shapes $xs $ys] {
        lassign $region x1 y1 x2 y2
        lassign [grid_span $xs $x1 $x2] column_first column_last
        lassign [grid_span $ys $y1 $y2] row_first row_last
        for {set column $column_first} {$column <= $column_last} {incr column} {
          for {set row $row_first} {$row <= $row_last} {incr row} {
            set held 0
            foreach point $points {
              lassign $point x y
              if {$x >= [lindex $xs $column] && $x <= [lindex $xs $column+1]
                  && $y >= [lindex $ys $row] && $y <= [lindex $ys $row+1]} {
                set held 1
              }
            }
            if {!$held} {
              dict set found [$net getName] [list $net [$term getName]]
            }
          }
        }
      }
    }
  }
  return $found
}

# Return the pieces of cell boundary where a wire shape other than a via ends on a pin's metal. A router
# worker leaves such an end when it cuts a wire at its edge.
proc pin_contacts {term shapes xs ys} {
  set contacts {}
  foreach geometry [$term getGeometries] {
    lassign $geometry layer rect
    set px1 [$rect xMin]
    set py1 [$rect yMin]
    set px2 [$rect xMax]
    set py2 [$rect yMax]
    foreach shape $shapes {
      lassign $shape type shape_layer x1 y1 x2 y2
      if {$type ne "box" || $shape_layer ne $layer} continue
      set low_y [expr {max($y1, $py1)}]
      set high_y [expr {min($y2, $py2)}]
      set low_x [expr {max($x1, $px1)}]
      set high_x [expr {min($x2, $px2)}]
      if {$low_x > $high_x || $low_y > $high_y} continue
      foreach x [list $x1 $x2] {
        if {$x >= $px1 && $x <= $px2 && [lsearch -sorted -integer $xs $x] >= 0} {
          lappend contacts [list $x $low_y $x $high_y]
        }
      }
      foreach y [list $y1 $y2] {
        if {$y >= $py1 && $y <= $py2 && [lsearch -sorted -integer $ys $y] >= 0} {
          lappend contacts [list $low_x $y $high_x $y]
        }
      }
    }
  }
  return $contacts
}
