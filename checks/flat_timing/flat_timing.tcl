set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set runs $::env(FLAT_RUNS)
set report [open $::env(FLAT_REPORT) w]
set partitions {sketch_row flow_cache}

# DESIGN
# Every level's final netlist is linked into one flat design, and each partition copy gets its own level's
# parasitics under its instance path.
source flow/lib/kit.tcl
foreach lib [concat [kit_cell_libs $corner] [list $sram_lib]] {
  read_liberty $lib
}
foreach level [concat $partitions hhm_top] {
  read_verilog $runs/$level/layout/final.v
}
link_design hhm_top
read_spef $runs/hhm_top/parasitics/$corner.spef
foreach level $partitions {
  foreach inst [get_cells -filter "ref_name == $level"] {
    read_spef -path [get_full_name $inst] $runs/$level/parasitics/$corner.spef
  }
}

# CONSTRAINTS
# The top's SDC of the mode times every path flat, the partitions' inner paths included.
set ::clock_tree_built 1
read_sdc constraints/hhm_top_$mode.sdc
# The partitions' own SDCs carry the derate of the SRAM's typical-only view, which the top's SDC does not.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]

# SLACK
puts $report "mode $mode $corner"
foreach side {max min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts $report [format "slack %s %.3f %.3f %d" $side $worst $total $failing]

  # Path objects die at the next slack query, so each is read out at once.
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts $report [format "path %s %.3f %s %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report "end"
close $report
