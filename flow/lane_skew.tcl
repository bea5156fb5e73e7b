# Per-lane skew of the PHY lanes at one corner
source flow/measure_session.tcl

set raw_file $measure_out/lane_skew.$measure_corner.raw
set raw [open $raw_file.partial w]
puts $raw "# corner $measure_corner"
puts $raw "# database $measure_db"
puts $raw "# parasitics $parasitics_source"
puts $raw [join {record direction lane bit port register clock data_late data_early clock_late clock_early note} \t]
set problems 0

proc measured {direction lane bit port register clock data_late data_early clock_late clock_early} {
  set values [lmap value [list $data_late $data_early $clock_late $clock_early] { format %.3f $value }]
  puts $::raw [join [list bit $direction $lane $bit $port $register $clock {*}$values -] \t]
}

proc missing {direction lane bit port note} {
  puts $::raw [join [list missing $direction $lane $bit $port - - - - - - $note] \t]
  puts "lane_skew: $port: $note"
  incr ::problems
}

set core_clock [sta::find_clock core_clk]

# Measure each receive bit from its pin to the capture D, less its clock from the pin to the capture CK
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  set clock rx_clk_$group
  foreach lane $lanes {
    puts "lane_skew: receive lane $lane on $clock"
    for {set bit 0} {$bit < 16} {incr bit} {
      set port "rx_lane${lane}_data\[$bit\]"
      try {
        set lag [receive_lag $lane $bit $clock]
      } trap RECEIVE_LAG note {
        missing rx $lane $bit $port $note
        continue
      }
      measured rx $lane $bit $port [dict get $lag register] $clock \
        {*}[lmap key {data_late data_early clock_late clock_early} { dict get $lag $key }]
    }
  }
}

# Return the latency of the forwarded clock at its pin in the output check of a transmit pin. The hold
# check takes the late clock and the setup check the early one. The pin's own arrival can't serve,
# since the generated clock that starts there adds its own edge.
proc forward_latency {port clock side} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay [dict get {late min early max} $side]]
  if {[llength $ends] != 1 || [get_name [[lindex $ends 0] target_clk]] ne $clock} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]
}

# Measure each transmit bit's arrival at its pin after the core_clk edge that launches its output flop,
# and keep the forwarded clock's falling edge, which the same core_clk edge makes, beside it
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  set clock tx_clk_$group
  foreach lane $lanes {
    puts "lane_skew: transmit lane $lane beside $clock"
    for {set bit 0} {$bit < 16} {incr bit} {
      set port "tx_lane${lane}_data\[$bit\]"
      set port_pin [pin_of $port]
      if {$port_pin eq ""} {
        missing tx $lane $bit $port "no such port"
        continue
      }

      # Trace the fan-in of the pin back to the register that launches it
      set launches {}
      foreach start [get_fanin -to [get_ports $port] -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          lappend launches $start
        }
      }
      if {[llength $launches] != 1} {
        set names [join [lmap pin $launches { get_full_name [$pin instance] }] {, }]
        missing tx $lane $bit $port "is driven from [llength $launches] registers[expr {$names eq "" ? "" : " ($names)"}] instead of one output flop"
        continue
      }
      set launch [lindex $launches 0]
      set register [get_full_name [$launch instance]]
      if {![string match "tx_lanes\\\[$lane\\\].*" $register] || [clock_names $launch] ne "core_clk"} {
        missing tx $lane $bit $port "is launched by $register, not by a core_clk flop of tx_lanes\[$lane\]"
        continue
      }
      set edge [active_edge $launch]
      if {$edge eq ""} {
        missing tx $lane $bit $port "output flop $register has no clock edge that launches"
        continue
      }
      set launch_time [sta::time_sta_ui [$core_clock time $edge]]

      set data_late [pin_arrival $port_pin max]
      set data_early [pin_arrival $port_pin min]
      set forward_late [forward_latency $port $clock late]
      set forward_early [forward_latency $port $clock early]
      if {"" in [list $data_late $data_early $forward_late $forward_early]} {
        missing tx $lane $bit $port "no arrival at the pin, or no output check against $clock"
        continue
      }
      measured tx $lane $bit $port $register $clock \
        [expr {$data_late - $launch_time}] [expr {$data_early - $launch_time}] $forward_late $forward_early
    }
  }
}

close $raw
file rename -force $raw_file.partial $raw_file
puts "lane_skew: wrote $raw_file with $problems missing items"
