source flow/lib/common.tcl
source flow/lib/route.tcl

# ECO ON THE ROUTED DATABASE: DETAILED ROUTE
# The router is given every signal net again, with the wires cleared and the global route's guides kept. Routed
# only where the repair changed nets, it stopped with DRT-1231 (a pin without an access point) on a net that
# the repair had not touched, and clearing that net moved the stop to the next such pin (flow_cache, in a
# scratch run).
read_views
load_stage eco_groute
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_route: cleared the wires of $cleared nets"
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [report_route_violations $reports/eco_drc.rpt $reports/eco_violations.txt]
check_antennas -report_file $reports/eco_antennas.txt
if {$violations > 0 || ![design_is_routed]} {
  save_stage eco_failed
  error "detailed route after the ECO left $violations violations or unrouted nets, see $reports/eco_violations.txt"
}
save_stage eco
