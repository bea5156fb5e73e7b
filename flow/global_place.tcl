# Global placement and scan stitching
source flow/common.tcl
read_db $build_dir/4_scan.odb
read_timing_views slow
read_sdc constraints/func.sdc
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# Give every tie load a tie cell of its own. Synthesis maps each constant to one tie cell, which drove
# 138 pins over a long wire in run closure-second.
repair_tie_fanout -separation 1.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
remove_idle_ties

# Leave the new tie cells to the placer. The repair marks them placed, next to loads that have no location yet.
foreach inst [[block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Place timing-driven, with the functional constraints at the slow corner
global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_chains.tcl
global_connect
save_stage 5_1_global
