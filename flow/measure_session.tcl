# Timing session of one corner for the project's own measurements
source flow/common.tcl
source flow/extraction.tcl
source flow/lane_timing.tcl
set_thread_count [expr {[info exists ::env(MEASURE_THREADS)] ? $::env(MEASURE_THREADS) : 2}]

set measure_db $::env(MEASURE_DB)
set measure_corner $::env(MEASURE_CORNER)
set measure_out $::env(MEASURE_OUT)
set measure_spef $::env(MEASURE_SPEF)
file mkdir $measure_out

# Load the layout and the Liberty of the one corner
if {![file exists $measure_db]} {
  error "no database at $measure_db"
}
set timing_view [dict get [list $slow_corner slow $typical_corner typical $fast_corner fast] $measure_corner]
read_db $measure_db
read_timing_views $timing_view
puts "measure: $measure_db at $measure_corner"

# Annotate the wires. Placement estimates serve only before routing, and every report names its source.
if {$measure_spef eq "placement"} {
  set_parasitics
  estimate_parasitics -placement
  set parasitics_source "placement estimate"
} else {
  if {![file exists $measure_spef]} {
    if {![design_is_routed]} {
      error "no SPEF at $measure_spef, and $measure_db is not routed, so none can be extracted"
    }

    # Extract the routed wires where the flow has not written them yet
    puts "measure: extracting $measure_spef"
    set partial $measure_spef.[pid]
    extract_routed $measure_db $partial
    file rename -force $partial $measure_spef
  }
  read_spef $measure_spef

  # Refuse a SPEF that leaves loaded nets of this database without wires, which a stale file would.
  # Drivers of unused macro outputs load nothing and have no wires to annotate.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "cannot read the annotation summary of $measure_spef:\n$annotation"
  }
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$name eq "" || $pin eq "NULL"} continue
    set net [$pin net]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "$measure_spef leaves [llength $unannotated] loaded drivers of $measure_db without parasitics, first [lindex $unannotated 0]"
  }
  set parasitics_source "SPEF $measure_spef"
}
puts "measure: parasitics from $parasitics_source"

# Read the functional constraints with the trees built and every clock propagated
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc instance_pins {instance} {
  set pins {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  return $pin
}
