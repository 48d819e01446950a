source flow/lib/common.tcl

# Each timing view is written in a session with its corner alone. With several loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
read_views [list $corner]
load_stage final

# The views come from the SDC without its driving cells, because write_timing_model counts the clock port's
# driver into every arc.
set file [open $::env(SDC)]
set text [read $file]
close $file
set file [open $build/abstract.sdc w]
puts $file [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $file
set ::env(CLOCK_PORT_DRIVER) 0
set ::clock_tree_built 1
read_constraints $build/abstract.sdc

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef

# The top balances its tree against the mean latency of the block's registers.
set file [open $build/${design}_$corner.latency w]
puts $file [format %.1f [mean_clock_arrival core_clk]]
close $file

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib.partial
file rename -force $build/${design}_$corner.lib.partial $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef.partial
  file rename -force $build/$design.lef.partial $build/$design.lef
}
