# Floorplan
source flow/common.tcl

read_physical_views
read_timing_views slow
read_verilog $build_dir/1_synth.v
link_design $design

# Remove the buffers that ABC put in; repair after placement buffers again where wires need it
remove_buffers

set db [ord::get_db]
set bank_master [$db findMaster fakeram_256x128]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Lay out the frozen outline; the specification, section Floorplan, derives it from the routed cells of run
# route-third. A netlist change no longer moves it.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f by %.3f um, die %.3f by %.3f um (%.1f um2)" $core_width $core_height \
  $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Place each bank row as four face-to-face pairs, pin edges toward a shared channel
# Keep the channel a whole number of database units, so that abutted macros meet exactly
set channel_width [microns [expr {([dbu $core_width] - 8 * [dbu $bank_width]) / 4}]]
if {$channel_width < $min_channel_width} {
  error "bank channels of [format %.2f $channel_width] um are narrower than $min_channel_width um"
}
# Place a macro with its pins on the M4 tracks, stepping back a track where that leaves the core
proc place_on_tracks {inst x y orient} {
  global core_top core_right
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $step * 0.048}]] -orientation $orient
    set box [$inst getBBox]
    if {[microns [$box yMax]] <= $core_top + 1e-6 && [microns [$box xMax]] <= $core_right + 1e-6} {
      return
    }
  }
  error "[$inst getName] does not fit inside the core on the M4 tracks"
}

proc place_bank_row {banks y west_orient east_orient} {
  global core_left bank_width channel_width
  if {[llength $banks] != 8} {
    error "expected 8 banks in a row, found [llength $banks]"
  }
  foreach {west east} $banks pair {0 1 2 3} {
    set x [expr {$core_left + $pair * (2 * $bank_width + $channel_width)}]
    place_on_tracks $west $x $y $west_orient
    place_on_tracks $east [expr {$x + $bank_width + $channel_width}] $y $east_orient
  }
}

# Receive banks along the south edge, clock and address pins at the top of the pin edge
place_bank_row [macro_instances fakeram_256x128 $rx_bank_pattern] $core_bottom MY R0

# Transmit banks along the north edge, mirrored so that those pins face south
place_bank_row [macro_instances fakeram_256x128 $tx_bank_pattern] [expr {$core_top - $bank_height}] R180 MX

# Link RAMs next to their queue managers, between the first two pairs, pins east toward the scheduler
set link_master [$db findMaster fakeregfile_128x64]
set link_width [microns [$link_master getWidth]]
set link_height [microns [$link_master getHeight]]
set link_x [expr {$core_left + 2 * $bank_width + $channel_width - $link_width / 2}]
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $bank_height}]
set link_clearance [expr {2 * $macro_halo}]
foreach {pattern y orient} [list \
    $tx_link_pattern [expr {$band_top - $link_clearance - $link_height}] R180 \
    $rx_link_pattern [expr {$band_bottom + $link_clearance}] MY] {
  set links [macro_instances fakeregfile_128x64 $pattern]
  if {[llength $links] != 1} {
    error "expected one link RAM matching $pattern, found [llength $links]"
  }
  place_on_tracks [lindex $links 0] $link_x $y $orient
}

# Keep cells out of a halo around each macro, clear of its pins
set halo [dbu $macro_halo]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isFixed]} {
    error "macro [$inst getName] was not placed"
  }
  set box [$inst getBBox]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Place pins on M4 tracks, each edge listed north to south
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_length 0.144
set pin_width 0.024
proc place_edge_pins {names x center pitch} {
  global pin_layer pin_track_offset pin_track_pitch pin_length pin_width
  set y [expr {$center + ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    set track [expr {round(($y - $pin_track_offset) / $pin_track_pitch)}]
    set on_track [expr {$pin_track_offset + $track * $pin_track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $on_track] -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

set band_center [expr {($band_bottom + $band_top) / 2}]

# Fabric side: transmit ingress north of core_clk, receive egress south of it
set west_north [port_names {s_tx_tvalid s_tx_tready s_tx_tlast s_tx_tdest* s_tx_tkeep* s_tx_tdata* tx_credit_valid tx_credit_channel* link_up link_error rst_n}]
set west_south [port_names {scan_clk test_mode scan_en scan_in* scan_out* rx_credit_valid rx_credit_channel* m_rx_tvalid m_rx_tready m_rx_tlast m_rx_tuser m_rx_tdest* m_rx_tkeep* m_rx_tdata*}]
set west_pins [concat $west_north core_clk $west_south]
set west_center [expr {$band_center + ([llength $west_north] - [llength $west_south]) * $west_pin_pitch / 2.0}]
place_edge_pins $west_pins 0 $west_center $west_pin_pitch

# PHY side: lanes 0 to 7 north to south, each group's clocks and reset between its second and third lane
proc lane_pins {lane} {
  return [port_names [list tx_lane${lane}_data* rx_lane${lane}_data*]]
}
set east_pins {}
foreach {group lanes} {a {0 1 2 3} b {4 5 6 7}} {
  lassign $lanes first second third fourth
  lappend east_pins {*}[lane_pins $first] {*}[lane_pins $second]
  lappend east_pins tx_clk_$group rx_clk_$group rx_rst_${group}_n
  lappend east_pins {*}[lane_pins $third] {*}[lane_pins $fourth]
}
place_edge_pins $east_pins $die_width $band_center $east_pin_pitch

set placed_pins [llength [concat $west_pins $east_pins]]
if {$placed_pins != [llength [get_ports *]]} {
  error "placed $placed_pins pins of [llength [get_ports *]] ports"
}

# Keep M7 bands free for the chiplet's bus
set m7 [[$db getTech] findLayer M7]
set die_top [dbu $die_height]
for {set x $m7_band_offset} {$x < $die_width} {set x [expr {$x + $m7_band_pitch}]} {
  set band_right [expr {min($x + $m7_band_width, $die_width)}]
  odb::dbObstruction_create [block] $m7 [dbu $x] 0 [dbu $band_right] $die_top
}

# Insert taps and end caps, with rows kept clear of the macros by the halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

set tap_count 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    incr tap_count
  }
}
puts "Taps and end caps: $tap_count"
puts "Bank channels: [format %.2f $channel_width] um"

save_stage 2_floorplan
