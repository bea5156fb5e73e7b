# Layout picture
source flow/config.tcl
set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb

# Show cells, macros, pins and the M7 bands, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/StdCells/*" visible true

# Give the area, since an offscreen window has no size of its own
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]] -width $width \
  [file normalize $build_dir/$stage.png]
exit
