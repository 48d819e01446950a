source flow/lib/common.tcl

# ECO ON THE ROUTED DATABASE: EXTRACTION
# The routed database's parasitics for the repair in the eco stage. The database itself is not saved, because
# extraction drops the router's patches.
read_views
load_stage route
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco_before.spef.partial
file rename -force $build/eco_before.spef.partial $build/eco_before.spef
