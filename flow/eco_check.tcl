# Router rule check around the ECO's rerouted nets
source flow/common.tcl
read_db $::env(ECO_CHECK_DB)

# Drop the guides, which the checker would read again for every box
foreach net [[block] getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

# Check each box and gather the markers in one report
set handle [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $handle]] \n]
close $handle
set report [open $::env(ECO_CHECK_REPORT) w]
set count 0
foreach box $boxes {
  set part $::env(ECO_CHECK_REPORT).box
  file delete $part
  drt::check_drc -box $box -output_file $part
  if {![file exists $part]} {
    error "ECO check: the rule checker wrote no report for the box $box"
  }
  set channel [open $part]
  puts -nonewline $report [read $channel]
  close $channel
  file delete $part
  incr count
  if {$count % 10 == 0} {
    puts "ECO check: $count of [llength $boxes] boxes checked"
  }
}
close $report
puts "ECO check: $count boxes checked"
