# Scan flop replacement
source flow/common.tcl
read_db $build_dir/3_pdn.odb

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] scan_en]
  [[block] findBTerm scan_en] connect $scan_enable
}

# Replace each plain flop by its scan twin, keeping its name and connections
set replaced 0
set unscanned {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {![regexp {^([^_]+)_(.*)$} [$master getName] -> function suffix] || ![dict exists $scan_twins $function]} {
    lappend unscanned [$inst getName]
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $function]_$suffix]
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "Scan flops: $replaced"
puts "Flops left out of scan: [llength $unscanned]"
foreach name $unscanned {
  puts "  $name"
}

# Open every clock gate in shift by its test enable
set gates 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "Clock gates on scan_en: $gates"

remove_idle_ties
global_connect
save_stage 4_scan
