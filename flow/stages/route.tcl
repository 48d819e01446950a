source flow/lib/common.tcl
source flow/lib/route.tcl

read_views
load_stage groute
set ::clock_tree_built 1
read_constraints
set_dont_use $kit_dont_use

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [report_route_violations $reports/route_drc.rpt $reports/route_violations.txt]

# ANTENNAS
check_antennas -report_file $reports/route_antennas.txt

# A routed database with markers or open nets is kept for inspection under another name, and the stage fails.
if {$violations > 0 || ![design_is_routed]} {
  save_stage route_failed
  error "detailed route left $violations violations or unrouted nets, see $reports/route_violations.txt"
}
save_stage route
