# Flow settings

set design ilkn_bridge
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set thread_count 8

# Kit views
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeregfile_128x64}

# Return the kit's Liberty files of one Vt (L, SL) at one corner (SS, TT, FF)
proc kit_libs {vt corner} {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  set files {}
  foreach {group stamp extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                    SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    lappend files $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}${extension}
  }
  return $files
}

proc kit_lef {vt} {
  return $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Macro instances by unit: the bank wrappers and the link RAM of each queue manager
set tx_bank_pattern tx_banks.*
set rx_bank_pattern rx_banks.*
set tx_link_pattern queue.tx_link.*
set rx_link_pattern rx_queue_manager.rx_link.*

set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]

# Synthesis
set clock_period_ps 889
set synth_vt L
set synth_corner SS
set clock_wrappers {ilkn_clock_mux ilkn_clock_invert}
set reset_sync_pattern *reset*sync*
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_gate_min_width 16
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN and DFFLQN
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Timing corners and routing layers of the physical stages
set place_vts {L SL}
set slow_corner SS
set typical_corner TT
set fast_corner FF
set place_site asap7sc7p5t
set signal_layers {M1 M7}
set min_route_layer M2
set max_route_layer M7

# Frozen outline: a 1.3 to 1 core, long edges east and west, in whole sites and rows (see the specification,
# section Floorplan). The utilization target is the routed one that the outline was sized for.
set core_width 252.936
set core_height 328.86
set core_margin 2.16
set target_utilization 0.53
set tap_distance 25
set hold_buffer_cell BUFx2_ASAP7_75t_L
set min_channel_width 14.0
set macro_halo 1.08

# Keep M7 free for the chiplet's bus in bands of 10 um every 30 um
set m7_band_width 10.0
set m7_band_pitch 30.0
set m7_band_offset 0.0

# Pin pitches on M4
set east_pin_pitch 0.288
set west_pin_pitch 0.240
set pin_layer M4

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 10.8
set m6_strap_width 0.576
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 4.0
set macro_strap_width 0.12
set macro_strap_pitch 2.4

# Scan
set scan_chain_count 8
set core_chains {0 1 2 3 4 5}
set rx_a_chain 6
set rx_b_chain 7
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Placement
set place_density 0.60
set place_repair_timing 1
set setup_margin 0
set clock_wire_layer M5
