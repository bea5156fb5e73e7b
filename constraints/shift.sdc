# ilkn_bridge scan shift mode (ps, fF)

# Scan clock, which the clock muxes pass to the core and receive roots
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift: test_mode high selects scan_clk at the clock muxes and holds the internal resets inactive
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects each scan flop's scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Derates, 10% on the macros since they have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan ports get 20% of the scan_clk period outside the block, which leaves the tester 4 ns, from the mean register arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 1000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The other ports keep the tester's 20% budget too, since shift captures nothing from them
set other_inputs [get_ports {s_tx_tvalid s_tx_tdata[*] s_tx_tkeep[*] s_tx_tlast s_tx_tdest[*] m_rx_tready rx_credit_valid rx_credit_channel[*] rx_lane*}]
set other_outputs [get_ports {s_tx_tready tx_credit_valid tx_credit_channel[*] m_rx_tvalid m_rx_tdata[*] m_rx_tkeep[*] m_rx_tlast m_rx_tuser m_rx_tdest[*] link_up link_error tx_lane*}]
set_input_delay {*}$outside -max 1000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 1000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Fabric data inputs of the ingress buffer's first entry
set fabric_data_ports [get_ports {s_tx_tdata[*]}]
set first_entry_data_inputs [get_pins {
  ingress.buffer_data[0]_reg/D ingress.buffer_data[1]_reg/D ingress.buffer_data[2]_reg/D
  ingress.buffer_data[3]_reg/D ingress.buffer_data[4]_reg/D ingress.buffer_data[5]_reg/D
  ingress.buffer_data[6]_reg/D ingress.buffer_data[7]_reg/D ingress.buffer_data[8]_reg/D
  ingress.buffer_data[9]_reg/D ingress.buffer_data[10]_reg/D ingress.buffer_data[11]_reg/D
  ingress.buffer_data[12]_reg/D ingress.buffer_data[13]_reg/D ingress.buffer_data[14]_reg/D
  ingress.buffer_data[15]_reg/D ingress.buffer_data[16]_reg/D ingress.buffer_data[17]_reg/D
  ingress.buffer_data[18]_reg/D ingress.buffer_data[19]_reg/D ingress.buffer_data[20]_reg/D
  ingress.buffer_data[21]_reg/D ingress.buffer_data[22]_reg/D ingress.buffer_data[23]_reg/D
  ingress.buffer_data[24]_reg/D ingress.buffer_data[25]_reg/D ingress.buffer_data[26]_reg/D
  ingress.buffer_data[27]_reg/D ingress.buffer_data[28]_reg/D ingress.buffer_data[29]_reg/D
  ingress.buffer_data[30]_reg/D ingress.buffer_data[31]_reg/D ingress.buffer_data[32]_reg/D
  ingress.buffer_data[33]_reg/D ingress.buffer_data[34]_reg/D ingress.buffer_data[35]_reg/D
  ingress.buffer_data[36]_reg/D ingress.buffer_data[37]_reg/D ingress.buffer_data[38]_reg/D
  ingress.buffer_data[39]_reg/D ingress.buffer_data[40]_reg/D ingress.buffer_data[41]_reg/D
  ingress.buffer_data[42]_reg/D ingress.buffer_data[43]_reg/D ingress.buffer_data[44]_reg/D
  ingress.buffer_data[45]_reg/D ingress.buffer_data[46]_reg/D ingress.buffer_data[47]_reg/D
  ingress.buffer_data[48]_reg/D ingress.buffer_data[49]_reg/D ingress.buffer_data[50]_reg/D
  ingress.buffer_data[51]_reg/D ingress.buffer_data[52]_reg/D ingress.buffer_data[53]_reg/D
  ingress.buffer_data[54]_reg/D ingress.buffer_data[55]_reg/D ingress.buffer_data[56]_reg/D
  ingress.buffer_data[57]_reg/D ingress.buffer_data[58]_reg/D ingress.buffer_data[59]_reg/D
  ingress.buffer_data[60]_reg/D ingress.buffer_data[61]_reg/D ingress.buffer_data[62]_reg/D
  ingress.buffer_data[63]_reg/D ingress.buffer_data[64]_reg/D ingress.buffer_data[65]_reg/D
  ingress.buffer_data[66]_reg/D ingress.buffer_data[67]_reg/D ingress.buffer_data[68]_reg/D
  ingress.buffer_data[69]_reg/D ingress.buffer_data[70]_reg/D ingress.buffer_data[71]_reg/D
  ingress.buffer_data[72]_reg/D ingress.buffer_data[73]_reg/D ingress.buffer_data[74]_reg/D
  ingress.buffer_data[75]_reg/D ingress.buffer_data[76]_reg/D ingress.buffer_data[77]_reg/D
  ingress.buffer_data[78]_reg/D ingress.buffer_data[79]_reg/D ingress.buffer_data[80]_reg/D
  ingress.buffer_data[81]_reg/D ingress.buffer_data[82]_reg/D ingress.buffer_data[83]_reg/D
  ingress.buffer_data[84]_reg/D ingress.buffer_data[85]_reg/D ingress.buffer_data[86]_reg/D
  ingress.buffer_data[87]_reg/D ingress.buffer_data[88]_reg/D ingress.buffer_data[89]_reg/D
  ingress.buffer_data[90]_reg/D ingress.buffer_data[91]_reg/D ingress.buffer_data[92]_reg/D
  ingress.buffer_data[93]_reg/D ingress.buffer_data[94]_reg/D ingress.buffer_data[95]_reg/D
  ingress.buffer_data[96]_reg/D ingress.buffer_data[97]_reg/D ingress.buffer_data[98]_reg/D
  ingress.buffer_data[99]_reg/D ingress.buffer_data[100]_reg/D ingress.buffer_data[101]_reg/D
  ingress.buffer_data[102]_reg/D ingress.buffer_data[103]_reg/D ingress.buffer_data[104]_reg/D
  ingress.buffer_data[105]_reg/D ingress.buffer_data[106]_reg/D ingress.buffer_data[107]_reg/D
  ingress.buffer_data[108]_reg/D ingress.buffer_data[109]_reg/D ingress.buffer_data[110]_reg/D
  ingress.buffer_data[111]_reg/D ingress.buffer_data[112]_reg/D ingress.buffer_data[113]_reg/D
  ingress.buffer_data[114]_reg/D ingress.buffer_data[115]_reg/D ingress.buffer_data[116]_reg/D
  ingress.buffer_data[117]_reg/D ingress.buffer_data[118]_reg/D ingress.buffer_data[119]_reg/D
  ingress.buffer_data[120]_reg/D ingress.buffer_data[121]_reg/D ingress.buffer_data[122]_reg/D
  ingress.buffer_data[123]_reg/D ingress.buffer_data[124]_reg/D ingress.buffer_data[125]_reg/D
  ingress.buffer_data[126]_reg/D ingress.buffer_data[127]_reg/D
}]
# With scan_en at 1 the SDFH next state is the inverted SI whatever D holds, so a data input captures nothing
# in shift, but the kit's D hold arc has no SE condition and times it against scan_clk. Each s_tx_tdata bit
# feeds the D input of both buffer entries; the hold check into the first entry is waived here alone, and
# the one into the second entry stays, so that every port keeps a hold check. scripts/scan_data_hold.py
# proves from the Liberty that these D inputs are unobserved with SE at 1.
set_false_path -hold -from $fabric_data_ports -to $first_entry_data_inputs

# Forwarded clocks
set forwarded_clocks [get_ports {tx_clk_a tx_clk_b}]
set_output_delay {*}$outside -max 1000 $forwarded_clocks
set_output_delay {*}$outside -min 0 $forwarded_clocks
# The forwarded clock ports carry scan_clk in shift, which the PHY does not sample
set_false_path -to $forwarded_clocks

# Lane FIFO crossings, which scan_clk times on both sides in shift; each lane's capture side is clocked from
# the rx_clk root and its decode side from the core_clk root
foreach lane {0 1 2 3 4 5 6 7} {
  set receive_side [get_cells rx_lanes[$lane].capture.*]
  set core_side [get_cells rx_lanes[$lane].decode.*]
  # Gray write pointer, FIFO words and write handshake: bounded as in func, one core period without clock latency
  set_max_delay 889 -ignore_clock_latency -from $receive_side -to $core_side
  # The core side samples them through synchronizers or behind a synchronized pointer, so no hold check applies
  set_false_path -hold -from $receive_side -to $core_side
  # Gray read pointer and read handshake back to the receive side: bounded the same way
  set_max_delay 889 -ignore_clock_latency -from $core_side -to $receive_side
  # The receive side samples them through synchronizers, so no hold check applies
  set_false_path -hold -from $core_side -to $receive_side
}

# Asynchronous resets
set reset_inputs [get_ports {rst_n rx_rst_a_n rx_rst_b_n}]
# The resets assert asynchronously and release through synchronizers: bound their wires to one core period
set_max_delay 889 -ignore_clock_latency -from $reset_inputs
# A reset synchronizer takes the release at any phase, so no hold check applies
set_false_path -hold -from $reset_inputs
