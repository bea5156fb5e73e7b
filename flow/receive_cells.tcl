# Receive lane cell count
source flow/common.tcl
set database [expr {[info exists ::env(RECEIVE_CELLS_DB)] ? $::env(RECEIVE_CELLS_DB) : "$build_dir/6_final.odb"}]
read_db $database

# Count the buffers in the fan-out of a net up to the first cell that is no buffer, less the scan hop buffers
proc buffers_behind {net} {
  set count 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_hop_buffer_* [$inst getName]]} continue
    incr count
    incr count [buffers_behind [output_net $inst]]
  }
  return $count
}

# Count the delay cells on the receive data paths and the buffers behind the capture flops
set delay_cells 0
set capture_flops 0
set capture_buffers 0
foreach inst [[block] getInsts] {
  if {[string match rx_lane*_bit*_delay_* [$inst getName]]} {
    incr delay_cells
  } elseif {[string match {rx_lanes\\\[*\\\].capture.capture_q*_reg} [$inst getName]]} {
    incr capture_flops
    incr capture_buffers [buffers_behind [[$inst findITerm QN] getNet]]
  }
}
if {$capture_flops != 128} {
  error "found $capture_flops capture flops in $database, not 128"
}

puts "receive cells: $database"
puts "receive cells: $delay_cells receive delay cells, $capture_buffers buffers behind the $capture_flops capture flops"
