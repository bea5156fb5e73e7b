# Wrong layouts for the lane skew and area reports
set good $::env(GOOD_DB)
set out $::env(CASE_DIR)
set cases $::env(CASES)
file mkdir $out

proc load {} {
  set ::db [odb::dbDatabase_create]
  odb::read_db $::db $::good
  return [[$::db getChip] getBlock]
}

proc save {name} {
  odb::write_db $::db $::out/$name.odb
}

# Follow a receive pin through any buffers to the D pin of the flop that it reaches first. A receive bit
# carries its input buffer and up to 12 delay cells.
proc capture_term {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[[$term getMTerm] getName] eq "D"} {
        return $term
      }
      if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no flop D pin behind $port"
}

# Move one capture flop of receive lane 3 across the core to its west edge, far from its pin
if {"lane_far_flop" in $cases} {
  set block [load]
  set term [capture_term $block {rx_lane3_data[5]}]
  set flop [$term getInst]
  set core [$block getCoreArea]
  lassign [$flop getLocation] x y
  $flop setPlacementStatus PLACED
  $flop setLocation [$core xMin] $y
  save lane_far_flop
  set moved [expr {double($x - [$core xMin]) / [$block getDbUnitsPerMicron]}]
  puts [format "lane_far_flop: %s moved %.1f um west to the core edge" [string map {\\ {}} [$flop getName]] $moved]
}

# Disconnect the capture flop of one receive bit from its pin
if {"lane_cut_capture" in $cases} {
  set block [load]
  set term [capture_term $block {rx_lane5_data[7]}]
  $term disconnect
  save lane_cut_capture
  puts "lane_cut_capture: [string map {\\ {}} [[$term getInst] getName]]/D disconnected from rx_lane5_data\[7\]"
}

# Leave one transmit pin on a net that nothing drives
if {"lane_open_output" in $cases} {
  set block [load]
  set pin [$block findBTerm {tx_lane6_data[2]}]
  $pin disconnect
  $pin connect [odb::dbNet_create $block tx_lane6_data_2_open]
  save lane_open_output
  puts "lane_open_output: tx_lane6_data\[2\] moved to an undriven net"
}

# Swap every LVT cell for its SLVT twin, as a timing repair that may use only SLVT would
if {"area_all_slvt" in $cases} {
  set block [load]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_L$} $name _SL twin]} continue
    set master [$::db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  save area_all_slvt
  puts "area_all_slvt: $swapped cells swapped to SLVT"
}

# Size every cell up to the widest master of its family with the same pins, as a runaway sizing pass would
if {"area_upsized" in $cases} {
  set block [load]
  set families {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.+?)x[0-9p]+[A-Za-z]*(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family vt]} {
        set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
        dict lappend families [list $family$vt $pins] $master
      }
    }
  }
  set resized 0
  set grown 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+?)x[0-9p]+[A-Za-z]*(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family vt]} continue
    if {[$master getType] ne "CORE"} continue
    set key [list $family$vt [lsort [lmap term [$master getMTerms] { $term getName }]]]
    set widest $master
    foreach candidate [dict get $families $key] {
      if {[$candidate getWidth] > [$widest getWidth]} {
        set widest $candidate
      }
    }
    if {$widest ne $master && [$inst swapMaster $widest]} {
      incr resized
      set grown [expr {$grown + double([$widest getWidth] - [$master getWidth]) * [$master getHeight]}]
    }
  }
  save area_upsized
  set units [$block getDbUnitsPerMicron]
  puts [format "area_upsized: %d cells sized up, %.1f um2 more cell area" $resized [expr {$grown / $units / $units}]]
}
