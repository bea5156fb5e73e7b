# Small routed window of a routed database
# Reads ECO_CUT_DB, keeps the cells inside ECO_CUT_BOX (microns) and writes ECO_CUT_OUT.
read_db $::env(ECO_CUT_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [lmap value $::env(ECO_CUT_BOX) { expr {round($value * $unit)} }] x1 y1 x2 y2
proc inside {box} {
  global x1 y1 x2 y2
  return [expr {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2}]
}

# Delete the cells outside the window, noting the nets they leave
set cut_nets {}
set deleted 0
foreach inst [$block getInsts] {
  if {[inside [$inst getBBox]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set cut_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr deleted
}
puts "cut: $deleted cells deleted, [llength [$block getInsts]] kept"

# Delete the ports, whose pins lie on the die edge
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set cut_nets [$net getName] 1
    odb::dbBTerm_destroy $bterm
  }
}

# Destroy the wire of every net that lost a pin or leaves the window, and the nets left without two pins
proc wire_inside {wire} {
  global x1 y1 x2 y2
  set shape [odb::dbShape]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4 || $opcode == 5} {
      lassign [$decoder getPoint] x y
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        return 0
      }
    }
  }
  return 1
}
set unwired 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
    incr removed
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ([dict exists $cut_nets [$net getName]] || ![wire_inside $wire])} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "cut: $removed nets removed, $unwired wires destroyed, [llength [$block getNets]] nets kept"

# Drop the supply shapes outside the window
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "cut: $dropped supply shapes dropped"

write_db $::env(ECO_CUT_OUT)
