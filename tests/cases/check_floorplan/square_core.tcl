# Flow settings with a square core of the same area
source flow/config.tcl
set core_width 288.36
set core_height 288.36
