# Timing report of a stage in one mode
source flow/common.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $build_dir/$stage.odb
set_thread_count 2

# Load one corner a session once the tree is built, since generated clocks then mix the corners' latencies
set corners {slow fast}
set name $stage.$mode
if {[info exists ::env(REPORT_CORNER)]} {
  set corners $::env(REPORT_CORNER)
  set name $stage.$mode.$corners
  set ::clock_tree_built 1
}
read_timing_views $corners
read_mode_constraints $mode
set_parasitics

# Estimate wires from placement or global routes, or read the extracted ones
switch [expr {[info exists ::env(REPORT_WIRES)] ? $::env(REPORT_WIRES) : "placement"}] {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted { read_spef $build_dir/$stage.spef }
}

set report $build_dir/$name.rpt
set setup_slack [sta::worst_slack_cmd max]
set setup_total [sta::total_negative_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set channel [open $report w]
puts $channel "stage $stage mode $mode corners $corners"
puts $channel [format "setup_wns_ps %.1f" [expr {min(0.0, $setup_slack) * 1e12}]]
puts $channel [format "setup_tns_ps %.1f" [expr {$setup_total * 1e12}]]
puts $channel [format "setup_worst_slack_ps %.1f" [expr {$setup_slack * 1e12}]]
puts $channel [format "hold_worst_slack_ps %.1f" [expr {$hold_slack * 1e12}]]

# Count the cells by threshold voltage, taps left out
set cells 0
set slvt 0
set cell_area 0.0
set used_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
set core [[block] getCoreArea]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * $used_area / ([microns [$core dx]] * [microns [$core dy]])}]]
close $channel
puts [exec cat $report]

report_checks -path_delay max -group_path_count 3 -format end > $build_dir/$name.setup.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build_dir/$name.path.rpt
report_checks -path_delay min -group_path_count 3 -format end > $build_dir/$name.hold.rpt

# Hold the Vt mix to the specification's SLVT share
set share [expr {100.0 * $slvt / $cells}]
if {$share >= 32.0} {
  error [format "SLVT cells are %.1f%% of %d, over the 32%% limit" $share $cells]
}
