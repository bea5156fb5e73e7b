# Parasitic extraction of a routed database
source flow/common.tcl
read_db $::env(EXTRACT_DB)

# Take the kit's layer and via resistances, in the units of its Liberty
read_timing_views slow
set_parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
