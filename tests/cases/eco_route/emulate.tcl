# ECO on the small routed window
# Swaps the threshold voltage of a few cells, as the stage's repairs do, and writes the routing session's
# inputs into ECO_BUILD.
read_db $::env(ECO_SMALL_DB)
set block [ord::get_db_block]

# Swap a few buffers and inverters from LVT to SLVT
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$swapped == 6 || ![regexp {^(BUF|INV)x[0-9]+.*_ASAP7_75t_L$} $master]} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  puts "emulate: [$inst getName] from $master to [$twin getName]"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
  incr swapped
}

# Destroy their nets' wires
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# List every routable net without a wire, the cut's included
set names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend names [$net getName]
  }
}
puts "emulate: $swapped cells swapped, [dict size $changed] nets on them, [llength $names] nets without wires"
file mkdir $::env(ECO_BUILD)
write_db $::env(ECO_BUILD)/6_5_eco.unrouted.odb
set handle [open $::env(ECO_BUILD)/6_5_eco.nets w]
puts $handle [join $names \n]
close $handle
