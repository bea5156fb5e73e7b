# Design repair and detailed placement
source flow/common.tcl
read_db $build_dir/5_1_global.odb
read_timing_views {slow fast}
read_sdc constraints/func.sdc
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair slew, capacitance and fanout, with scan_en free so that its tree is built too
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner by sizing, buffering and moving cells to SLVT
if {$place_repair_timing} {
  repair_timing -setup -setup_margin $setup_margin
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 5_place
