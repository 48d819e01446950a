source flow/lib/common.tcl

read_views
load_stage gplace
read_constraints
set_wire_estimates
set_dont_use $kit_dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
  spread_channel_buffers $channel_buffer_rows
}
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# CHECKS
check_placement -verbose
report_stage_timing place
report_cell_usage -verbose -file $reports/place_cells.txt
report_vt_split place
report_design_area

save_stage place
write_def $build/place.def

# EARLY IR DROP
# The partitions are fed at their M6 supply pins. Each SRAM is taken at 3 mW and the cells at the default
# activity, at the slow corner's 0.63 V.
if {[llength $block_masters] == 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow
    }
  }
  set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
  utl::teeStringBegin
  analyze_power_grid -net VDD -corner slow -source_type FULL
  set log [utl::teeStringEnd]
  set file [open $reports/place_ir.txt w]
  puts $file [join [regexp -all -inline -line {^.*(?:Worstcase|Average|Percentage).*$} $log] "\n"]
  close $file
}
