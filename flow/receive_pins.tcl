# Receive pin slacks at one corner
source flow/measure_session.tcl

set raw_file $measure_out/receive_pins.$measure_corner.raw
set raw [open $raw_file.partial w]
puts $raw "# corner $measure_corner"
puts $raw "# database $measure_db"
puts $raw "# parasitics $parasitics_source"
puts $raw [join {record lane bit port clock setup setup_endpoint hold hold_endpoint note} \t]
set problems 0

proc missing {lane bit port note} {
  puts $::raw [join [list missing $lane $bit $port - - - - - $note] \t]
  puts "receive_pins: $port: $note"
  incr ::problems
}

# Return the slack and end of the worst path from a port on the setup (max) or hold (min) side, or throw
# RECEIVE_PIN with the reason where there is none. The end must be a capture flop of the port's own lane,
# clocked by the port's own rx clock. Read the path end at once, since the next search frees it.
proc worst_path {port lane clock side} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
  if {[llength $ends] != 1} {
    throw RECEIVE_PIN "has [llength $ends] timed paths on the $side side instead of one"
  }
  set end [lindex $ends 0]
  set endpoint [get_full_name [[$end path] pin]]
  set target [$end target_clk]
  if {$target eq "NULL" || [get_name $target] ne $clock} {
    throw RECEIVE_PIN "ends at $endpoint without a check against $clock on the $side side"
  }
  if {![string match "rx_lanes\\\[$lane\\\].capture.*" $endpoint]} {
    throw RECEIVE_PIN "ends at $endpoint, outside rx_lanes\[$lane\].capture, on the $side side"
  }
  return [list [format %.3f [sta::time_sta_ui [$end slack]]] $endpoint]
}

# Time each receive bit from its pin, setup and hold
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  set clock rx_clk_$group
  foreach lane $lanes {
    puts "receive_pins: lane $lane on $clock"
    for {set bit 0} {$bit < 16} {incr bit} {
      set port "rx_lane${lane}_data\[$bit\]"
      if {[pin_of $port] eq ""} {
        missing $lane $bit $port "no such port"
        continue
      }
      try {
        lassign [worst_path $port $lane $clock max] setup setup_endpoint
        lassign [worst_path $port $lane $clock min] hold hold_endpoint
      } trap RECEIVE_PIN note {
        missing $lane $bit $port $note
        continue
      }
      puts $raw [join [list bit $lane $bit $port $clock $setup $setup_endpoint $hold $hold_endpoint -] \t]
    }
  }
}

close $raw
file rename -force $raw_file.partial $raw_file
puts "receive_pins: wrote $raw_file with $problems missing items"
