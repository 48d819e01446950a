source flow/lib/common.tcl
source flow/lib/route.tcl

# ECO ON THE ROUTED DATABASE: DETAILED ROUTE
# The router first takes only the nets that the repair changed, whose wires the eco stage cleared, and keeps
# every other wire. It can stop with DRT-1231 (a pin without an access point) on a net that the repair did not
# touch (flow_cache, in a scratch run). The stage then runs again in a session of its own with every signal
# net's wires cleared and the global route's guides kept, which routed clean every time.
read_views
load_stage eco_groute
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set full [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL)}]
set cleared 0
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open
  } elseif {$full} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_route: [expr {$full ? "every net" : "changed nets only"}], $open nets without wires, cleared $cleared"

set status [catch {
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
} message]
if {$status == 0} {
  set violations [report_route_violations $reports/eco_drc.rpt $reports/eco_violations.txt]
  set routed [design_is_routed]
}
if {!$full && ($status != 0 || $violations > 0 || !$routed)} {
  puts "eco_route: the incremental route failed ([expr {$status ? $message : "$violations violations"}]),\
    routing every net again"
  exec env ECO_ROUTE_FULL=1 openroad -exit -no_init -threads $::env(THREADS) -log $build/logs/eco_route_full.log \
    flow/stages/eco_route.tcl >@ stdout 2>@ stderr
  exit 0
}
if {$status != 0} {
  error $message
}
check_antennas -report_file $reports/eco_antennas.txt
if {$violations > 0 || !$routed} {
  save_stage eco_failed
  error "detailed route after the ECO left $violations violations or unrouted nets, see $reports/eco_violations.txt"
}
save_stage eco
