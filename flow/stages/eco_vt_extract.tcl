source flow/lib/common.tcl

# ECO ON THE ROUTED DATABASE: EXTRACTION FOR THE THRESHOLD-VOLTAGE SWAP
# The parasitics of the ECO stage's routed database, for the swap in the eco_vt stage. The database itself is
# not saved, because extraction drops the router's patches.
read_views
load_stage eco
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco_vt_before.spef.partial
file rename -force $build/eco_vt_before.spef.partial $build/eco_vt_before.spef
