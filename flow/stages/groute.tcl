source flow/lib/common.tcl
source flow/lib/route.tcl

read_views
load_stage cts
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_dont_use $kit_dont_use

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# A level may hold back another share on some layers (routing_layer_adjustments: a layer and its share each).
if {[info exists routing_layer_adjustments]} {
  foreach {layer share} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
# The global router closes its top signal layer over a block whose next layer down is obstructed, as if the
# layer were boxed in from above and below, which shuts M7 over the top's partitions. A level that routes
# over its blocks names a guard layer (route_guard_layer): the range then reaches it, at no capacity, so that
# no route uses it and the layer below stays open. Detailed routing keeps the level's own range.
if {[info exists route_guard_layer]} {
  set_routing_layers -signal [lindex [split $signal_layers -] 0]-$route_guard_layer -clock $clock_layers
  set_global_routing_layer_adjustment $route_guard_layer 1.0
}
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose
set log [utl::teeStringEnd]
write_congestion_report $log $reports/groute_congestion_first.txt
estimate_parasitics -global_routing
report_stage_timing groute_first

# REPAIR ON ROUTED PARASITICS
# The router follows each repair incrementally, so that timing is repaired on the routes that stay. The test
# enables are freed for the electrical repair, as before the tree.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
with_dont_touch_lifted {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $groute_hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -verbose
set log [utl::teeStringEnd]
write_congestion_report $log $reports/groute_congestion.txt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas -iterations 5
check_antennas -report_file $reports/groute_antennas.txt

# CHECKS
check_placement -verbose
report_stage_timing groute
report_clock_skew -digits 1 > $reports/groute_skew.txt
report_vt_split groute
report_design_area
dump_congestion_map $reports/groute_congestion.csv

save_stage groute
