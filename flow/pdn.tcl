# Power grid
source flow/common.tcl
read_db $build_dir/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set core_box [[block] getCoreArea]
set core_left [microns [$core_box xMin]]
set core_bottom [microns [$core_box yMin]]

# Standard cell rails and the M5 and M6 straps
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]

# Put one VDD and VSS pair of M7 straps in the middle of each gap between the reserved M7 bands
set gap_center [expr {$m7_band_offset + $m7_band_width + ($m7_band_pitch - $m7_band_width) / 2}]
set m7_offset [expr {$gap_center - $m7_strap_spacing / 2 - $m7_strap_width - $core_left}]
while {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $m7_band_pitch}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_band_pitch \
  -offset $m7_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts to the deck's 45 nm, which pdngen's default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# M5 grid over each macro's M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Refuse a grid that leaves a supply pin or strap unconnected
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
