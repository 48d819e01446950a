source flow/lib/common.tcl
source flow/lib/route.tcl

# ECO ON THE ROUTED DATABASE: DETAILED ROUTE OF THE CHANGED NETS
# Only the nets without wires are routed; every other wire stays. The stage reads ROUTE_FROM and saves
# ROUTE_TO, so that it serves after the patch and after the repair alike.
read_views
load_stage $::env(ROUTE_FROM)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The router can stop with DRT-1231 (a pin without an access point) on a net that was not touched. The nets
# that the message names lose their wires too, and the route runs again. The router names the pin as
# "Pin INSTANCE/PIN does not have access point", with the instance's name as the database holds it (brackets
# escaped, dots kept), so the name is taken whole up to its last slash.
proc message_nets {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match word} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
    set net NULL
    if {[regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net eq "NULL"} {
      puts "eco_reroute: no net found for the pin $word"
      continue
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# A session started with ECO_ROUTE_FULL clears every signal net's wires and keeps the global route's guides,
# which routed clean every time that the incremental route failed.
set full [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL)}]
if {$full} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_every_net {reason} {
  global build
  puts "eco_reroute: $reason, routing every signal net again"
  exec env ECO_ROUTE_FULL=1 openroad -exit -no_init -threads $::env(THREADS) \
    -log $build/logs/$::env(ROUTE_TO)_full.log flow/stages/eco_reroute.tcl >@ stdout 2>@ stderr
  exit 0
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_reroute: $unrouted nets without wires"

# The router's pin access alone takes about eight minutes on the row, so a database without open nets is saved
# as it is.
if {$unrouted == 0} {
  save_stage $::env(ROUTE_TO)
  exit
}

for {set round 1} {1} {incr round} {
  # The error itself says only DRT-1231; the pin stands in the router's own message line.
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $reports/$::env(ROUTE_TO)_drc.rpt -droute_end_iter $route_iterations \
    -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$status} {
    break
  }
  set nets [message_nets [join [concat [list $message] [lsearch -all -inline [split $output \n] *DRT-1231*]]]]
  if {$round == 3 || ![string match *DRT-1231* $message] || ![llength $nets]} {
    if {$full} {
      error "detailed route stopped: $message"
    }
    route_every_net "detailed route stopped ($message)"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_reroute: round $round stopped on [join [lmap net $nets {$net getName}] {, }], cleared and again"
}

set violations [report_route_violations $reports/$::env(ROUTE_TO)_drc.rpt $reports/$::env(ROUTE_TO)_violations.txt]
if {!$full && ($violations > 0 || ![design_is_routed])} {
  route_every_net "$violations violations left"
}
check_antennas -report_file $reports/$::env(ROUTE_TO)_antennas.txt
if {$violations > 0 || ![design_is_routed]} {
  save_stage $::env(ROUTE_TO)_failed
  error "detailed route left $violations violations or unrouted nets, see $reports/$::env(ROUTE_TO)_violations.txt"
}
save_stage $::env(ROUTE_TO)
