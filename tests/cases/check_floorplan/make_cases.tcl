# Wrong layouts for the floorplan check
set good $::env(GOOD_DB)
set out $::env(CASE_DIR)

proc load {} {
  set ::db [odb::dbDatabase_create]
  odb::read_db $::db $::good
  return [[$::db getChip] getBlock]
}

proc save {name} {
  odb::write_db $::db $::out/$name.odb
}

# Turn a receive bank so that its pins face the core edge
set block [load]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *rx_banks* [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
set bank [lindex [lsort -dictionary $banks] 0]
set inst [$block findInst $bank]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus LOCKED
save macro_orientation
puts "macro_orientation: $bank turned to MX"

# Move a lane pin from the east edge to the west edge
set block [load]
set pin [lindex [[$block findBTerm {rx_lane3_data[7]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $height}]
save pin_side
puts "pin_side: rx_lane3_data\[7\] moved to the west edge"

# Give the chiplet's bus one M7 band less
set block [load]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}
save m7_band
puts "m7_band: one M7 band removed"

# Break scan chain 3 after its first flop
set block [load]
set port [$block findBTerm {scan_in[3]}]
set first NULL
set net [$port getNet]

# Follow the port's buffers to the first scan input
for {set step 0} {$step < 20 && $first eq "NULL" && $net ne "NULL"} {incr step} {
  set next NULL
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      set first [$term getInst]
    } elseif {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    }
  }
  set net $next
}
if {$first eq "NULL"} {
  error "scan_in\[3\] reaches no scan input through buffers"
}
foreach term [$first getITerms] {
  if {[[$term getMTerm] getName] eq "QN"} {
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
      }
    }
  }
}
save scan_chain
puts "scan_chain: chain 3 cut after [$first getName]"
