source flow/lib/common.tcl
source flow/lib/route.tcl

read_views
# The final stage starts from detailed route, or from the ECO stage where the level has one.
load_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
set ::clock_tree_built 1
read_constraints

# FILLERS
# Plain fillers only: decap cells put in after routing can break the spacing to wires, and no IR figure asks
# for them.
filler_placement $filler_cells

# SUPPLY PINS
with_dont_touch_lifted {
  global_connect
}
check_placement -verbose

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTED TIMING
# One set of extraction rules serves every corner, and each corner reads the SPEF itself.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $active_corners {
  read_spef -corner $corner $build/final.spef
}
report_stage_timing final
report_clock_skew -digits 1 > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_vt_split final
report_design_area
