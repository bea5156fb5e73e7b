# Synthesis
source flow/config.tcl
yosys -import

set libs [kit_libs $synth_vt $synth_corner]
set dff_lib [lindex $libs end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Read kit cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL in design.json order
read_slang --top $design --keep-hierarchy {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map to generic gates module by module
synth -top $design -noabc -run :fine
synth -top $design -noabc -run fine:check

# Gate the clocks of wide enabled register groups; scan ties SE to scan_en
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_width

# Name each flop after the register bit it holds in its own module, before flattening
# prefixes the instance path; after it, a unit's output flops would take the top level's net names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flatten all but the clock wrappers, which stay apart through mapping so that each forwarded
# clock keeps its own inverter
foreach wrapper $clock_wrappers {
  setattr -mod -set keep_hierarchy 1 ${wrapper}*
}
flatten
opt -purge

# Map flops, then logic for the core clock
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc -D $clock_period_ps {*}$abc_libs {*}$dont_use_args -constr $constraints

# Flatten the clock wrappers too
foreach wrapper $clock_wrappers {
  setattr -mod -unset keep_hierarchy ${wrapper}*
}
flatten

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Refuse an asynchronous-reset flop outside the reset synchronizers, since it has no scan twin
select -assert-none t:DFFASR* c:$reset_sync_pattern %d

# Report and write the netlist
set stat_libs [concat $abc_libs -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]]
tee -o $build_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $build_dir/synth_stat.json stat -json {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
