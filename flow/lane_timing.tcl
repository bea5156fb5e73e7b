# Pin and lane timing

# Return a pin's arrival in ps on one side, the later (max) or earlier (min) of rise and fall, or of the one
# transition named; empty where nothing arrives
proc pin_arrival {pin side {transition ""}} {
  set found {}
  foreach edge [expr {$transition eq "" ? {rise fall} : $transition}] {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend found $value
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Return the clock edge (rise or fall) at which a register or macro clock pin acts, empty if none
proc active_edge {pin} {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      return [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

proc register_clock_pin {instance} {
  set iterator [$instance pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$found eq "" && [get_property $pin is_register_clock]} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

# Measure a receive bit on its rx clock: the delay from its pin to the capture flop's D and the delay of the
# clock from its pin to that flop's clock pin, late and early. The bit's lag is the data delay less the clock
# delay. Returns a dict of register, data_late, data_early, clock_late and clock_early, or throws RECEIVE_LAG
# with the reason where the bit cannot be measured.
proc receive_lag {lane bit clock} {
  set port "rx_lane${lane}_data\[$bit\]"
  set port_pin [sta::find_pin $port]
  if {$port_pin eq "NULL"} {
    throw RECEIVE_LAG "no such port"
  }
  set clock_port [sta::find_pin $clock]
  if {$clock_port eq "NULL"} {
    throw RECEIVE_LAG "no clock port $clock"
  }

  # Index the register data pins once
  if {![info exists ::receive_data_pins]} {
    set ::receive_data_pins {}
    foreach pin [all_registers -data_pins] {
      dict set ::receive_data_pins [get_full_name $pin] 1
    }
  }

  # Trace the fan-out of the port to the register D pins that it reaches first
  set captures {}
  foreach endpoint [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    if {[dict exists $::receive_data_pins [get_full_name $endpoint]]} {
      lappend captures $endpoint
    }
  }
  if {[llength $captures] != 1} {
    set names [join [lmap pin $captures { get_full_name $pin }] {, }]
    throw RECEIVE_LAG "reaches [llength $captures] register data pins[expr {$names eq "" ? "" : " ($names)"}] instead of one capture flop"
  }
  set capture [lindex $captures 0]
  set register [get_full_name [$capture instance]]
  if {![string match "rx_lanes\\\[$lane\\\].capture.*" $register]} {
    throw RECEIVE_LAG "lands on $register, outside rx_lanes\[$lane\].capture"
  }
  set clock_pin [register_clock_pin [$capture instance]]
  if {$clock_pin eq "" || [lmap name [get_property $clock_pin clocks] { get_name $name }] ne $clock} {
    throw RECEIVE_LAG "capture flop $register is not clocked by $clock alone"
  }
  set edge [active_edge $clock_pin]
  if {$edge eq ""} {
    throw RECEIVE_LAG "capture flop $register has no clock edge that captures"
  }

  # Take the late and the early analysis
  set data_late [pin_arrival $capture max]
  set data_early [pin_arrival $capture min]
  set port_late [pin_arrival $port_pin max]
  set port_early [pin_arrival $port_pin min]
  set clock_late [pin_arrival $clock_pin max $edge]
  set clock_early [pin_arrival $clock_pin min $edge]
  set clock_source_late [pin_arrival $clock_port max $edge]
  set clock_source_early [pin_arrival $clock_port min $edge]
  if {"" in [list $data_late $data_early $port_late $port_early $clock_late $clock_early $clock_source_late $clock_source_early]} {
    throw RECEIVE_LAG "no arrival at $register or at its clock pin"
  }
  return [dict create register $register \
    data_late [expr {$data_late - $port_late}] data_early [expr {$data_early - $port_early}] \
    clock_late [expr {$clock_late - $clock_source_late}] clock_early [expr {$clock_early - $clock_source_early}]]
}
