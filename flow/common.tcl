# Shared steps of the OpenROAD stages
source flow/config.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $thread_count

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach vt $::place_vts {
    read_lef [kit_lef $vt]
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Load the slow corner, and the fast one for hold where asked; macros have their typical view at each.
# The typical corner serves only the project's own measurements.
proc read_timing_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get [list slow $::slow_corner typical $::typical_corner fast $::fast_corner] $corner]
    foreach vt $::place_vts {
      foreach lib [kit_libs $vt $kit_corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $::macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {master pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# Write a stage's database with its constraints beside it
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $::build_dir/$name.$mode.sdc
  }
}

# Take the kit's wire models, with clock nets estimated on M5 where the trees will run
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Return the instance that drives a net, or NULL
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Return the worst slack of some ports, in ps, on the max (setup) or min (hold) side
proc worst_port_slack {ports side} {
  set worst 1e30
  foreach port $ports {
    set worst [expr {min($worst, [get_property $port slack_$side])}]
  }
  return $worst
}

# Return the buffers named by a pattern on the chain of buffers that ends at a net, walking back from it,
# the one nearest the net first
proc delay_chain {net pattern} {
  set cells {}
  set inst [net_driver $net]
  while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $cells
}

# Return the inverter that drives a group's forwarded clock pin through its buffers
proc forwarding_inverter {group} {
  set net [[[block] findBTerm tx_clk_$group] getNet]
  set buffers [delay_chain $net *]
  if {[llength $buffers]} {
    set net [[[lindex $buffers end] findITerm A] getNet]
  }
  set inverter [net_driver $net]
  if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]} {
    error "tx_clk_$group is not driven by an inverter"
  }
  return $inverter
}

# Remove tie cells that drive nothing
proc remove_idle_ties {} {
  foreach inst [[block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Read a mode's constraints for the flow's own timing. In shift, scan_en is left free here: OpenSTA passes
# no clock edge through an ICG whose SE is held at 1, which would leave every gated register untimed.
# No hold path from scan_en itself is timed then, since sign-off holds it at 1 in shift and never times
# it. Its paths to the scan enables read -29.7 ps of hold at FF on the extracted wires of run
# closure-fourth and hid the rest.
proc read_mode_constraints {mode} {
  read_sdc constraints/$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }
}

# Read the functional constraints for repair after the tree. Port budgets count from the registers' mean
# arrival once ::clock_tree_built is set. The transmit lanes are left to the delay cells of the clock tree
# stage: with both corners loaded, the generated tx clocks take a latency that mixes the corners, so the
# flow would repair against a wrong strobe. scan_en is freed so that shift paths get hold repair too.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_false_path -to [get_ports tx_lane*]
  unset_case_analysis [get_ports scan_en]
}

# Repair slew, capacitance and fanout with test_mode free. Under case analysis its nets count as constant,
# and repair_design would leave the inverted test_mode net with its hundred loads unbuffered.
proc repair_design_with_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}
