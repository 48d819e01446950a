source flow/lib/common.tcl

# ECO ON THE ROUTED DATABASE: EXTRACTION FOR THE SPLIT OF SLOW WIRES
# The parasitics of the routed database that SPLIT_FROM names, for the eco_split stage. The database itself is
# not saved, because extraction drops the router's patches.
read_views
load_stage $::env(SPLIT_FROM)
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco_split_before.spef.partial
file rename -force $build/eco_split_before.spef.partial $build/eco_split_before.spef
