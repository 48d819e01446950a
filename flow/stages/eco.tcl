source flow/lib/common.tcl
source flow/lib/route.tcl

# ECO ON THE ROUTED DATABASE: REPAIR
# The slew and hold misses that are left after detailed routing are repaired on the extracted parasitics that
# the eco_extract session wrote. Only the cells that the repair adds or resizes move in legalisation, and only
# the nets whose pins changed lose their wires and are routed again (in the eco_reroute session); every other
# wire stays as routed. Extraction, repair and detailed routing run in sessions of their own: extraction
# drops the router's patches from the database in memory, and the detailed router crashed (segmentation
# fault while reading the guides) in a first version that ran all three in one session.

# A level's setup may set the repair's margins; these stand where it doesn't.
foreach {name value} {eco_slew_margin 10 eco_hold_margin 10 eco_setup_margin 0} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_views
load_stage route
set ::clock_tree_built 1
read_constraints
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# A signal net's pins, each with its cell's master and place, to find the nets that the repair changed.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# The repair estimates the nets that it touches from their placement; every other net keeps its extracted
# parasitics, which are read over the estimates.
set_wire_estimates
estimate_parasitics -placement
foreach corner $active_corners {
  read_spef -corner $corner $build/eco_before.spef
}
report_stage_timing eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.txt

set before [dict create]
foreach net [signal_nets] {
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The test enables are freed for the electrical repair, as at global route.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
# A hold repair that reaches its buffer limit (RSZ-0060) keeps the buffers that it placed, and the final
# stage's report shows what is left.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped: $message"
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp

# Cells that kept their master stay where they are; the new and resized ones are legalised around them.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && \
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}] cells added,\
  $changed nets to route again"
global_route -end_incremental -verbose

report_design_area
save_stage eco_groute
