# Fill and final views
source flow/common.tcl
source flow/extraction.tcl
read_db $build_dir/6_5_eco.odb

# Fill the rows, decap first
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, the netlist, the DEF and the parasitics
save_stage 6_final
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
extract_routed $build_dir/6_final.odb $build_dir/6_final.spef
