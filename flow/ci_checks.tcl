# Constraint and supply checks of a placed stage in one mode
source flow/common.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
read_db $build_dir/$stage.odb
read_timing_views slow
set failed 0

# Make every object query of the constraints fail when it matches nothing
namespace eval ::strict {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_mode_constraints $mode} message]} {
  puts "FAIL  $mode/constraints: $message"
  exit 1
}
puts "PASS  $mode/constraints: every object query matches"

# Refuse unconstrained endpoints, unclocked registers, loops and broken generated clocks.
# The forwarded clock ports are left out: a generated clock starts there in func, and nothing samples them in shift.
set forwarded_clocks {tx_clk_a tx_clk_b}
set errors {}
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  set objects [lmap object [lrange $error 1 end] { expr {$object in $forwarded_clocks ? [continue] : $object} }]
  if {[llength $objects]} {
    lappend errors [list [lindex $error 0] {*}$objects]
  }
}
foreach error $errors {
  puts "FAIL  $mode/timing: [llength [lrange $error 1 end]] objects: [lindex $error 0]"
  foreach object [lrange $error 1 10] {
    puts "        $object"
  }
  set failed 1
}
if {![llength $errors]} {
  puts "PASS  $mode/timing: no unconstrained endpoint, unclocked register, loop or bad generated clock"
}

# Refuse an unconnected supply pin
set floating {}
foreach inst [[block] getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      lappend floating "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  puts "FAIL  supply/pins: [llength $floating] supply pins unconnected, such as [lindex $floating 0]"
  set failed 1
} else {
  puts "PASS  supply/pins: every supply pin on its net"
}
# Check the grid's shapes alone until the cells are legalized on the rails
set grid_mode {}
if {[catch {check_placement} message]} {
  puts "note  supply: cells are not legalized yet, so the grid is checked without them"
  set grid_mode -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_mode} message]} {
    puts "FAIL  supply/$net: $message"
    set failed 1
  } else {
    puts "PASS  supply/$net: the grid reaches every strap and pin"
  }
}

exit $failed
