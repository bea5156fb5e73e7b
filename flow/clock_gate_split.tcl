# Clock gate splitting

# Halve a clock gate's registers by location, along the longer side of their box, until each group has at
# most the given count and spans at most the given half-perimeter in um
proc split_by_location {terms size {span 40.0}} {
  if {[llength $terms] < 2} {
    return [list $terms]
  }
  set xs [lmap term $terms { lindex [term_location $term] 0 }]
  set ys [lmap term $terms { lindex [term_location $term] 1 }]
  set extent [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[llength $terms] <= $size && $extent <= $span} {
    return [list $terms]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap term $terms { list $term [lindex [term_location $term] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 0 }]
  set second [lmap item [lrange $sorted $half end] { lindex $item 0 }]
  return [concat [split_by_location $first $size $span] [split_by_location $second $size $span]]
}

# Collect the clock gates
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Keep the first group on each gate and give every other group a copy at its center, on the gate's clock,
# enable and test enable nets
set copies 0
set gated_nets {}
foreach gate $gates {
  set out [[$gate findITerm GCLK] getNet]
  set sinks [lmap term [$out getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  set groups [split_by_location $sinks 16]
  $gate swapMaster $gate_master
  lassign [center [lindex $groups 0]] x y
  $gate setLocation $x $y
  lappend gated_nets $out
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create [block] $gate_master [$gate getName]_copy_$copies]
    lassign [center $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create [block] [$gate getName]_copy_${copies}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    lappend gated_nets $net
    incr copies
  }
}
puts "Clock gates: [llength $gates] split into [expr {[llength $gates] + $copies}] of at most 16 registers within 40 um"
global_connect
