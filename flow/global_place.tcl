# Global placement and scan stitching
source flow/common.tcl
read_db $build_dir/4_scan.odb
read_timing_views slow
read_sdc constraints/func.sdc
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# Place timing-driven, with the functional constraints at the slow corner
global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_chains.tcl
global_connect
save_stage 5_1_global
