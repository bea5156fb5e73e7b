# Checks of the rerouted ECO database
source flow/common.tcl
source flow/extraction.tcl
source flow/eco_wires.tcl

read_db $build_dir/6_5_eco.odb
read_timing_views {slow fast}
set_parasitics

# Read the nets that the routing session routed
set handle [open $build_dir/6_5_eco.rerouted]
set rerouted [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
close $handle
puts "ECO: [llength $rerouted] nets rerouted"

# Check the boxes around the rerouted nets for corner spacing, which the router's count may leave out. A
# marker fails the stage, and flow/eco.sh then removes its database.
set handle [open $build_dir/6_5_eco.check.boxes]
set boxes [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
close $handle
set markers [corner_markers $build_dir/6_5_eco.odb $boxes $rerouted]
if {[llength $markers] > 0} {
  error "ECO: [llength $markers] corner spacing markers around the rerouted nets"
}

# Time the saved result on its extracted wires
extract_routed $build_dir/6_5_eco.odb $build_dir/6_5_eco.spef
read_extracted $build_dir/6_5_eco.spef
read_repair_constraints
report_slacks "after the ECO"
