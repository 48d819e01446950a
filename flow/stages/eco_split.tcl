source flow/lib/common.tcl
source flow/lib/route.tcl

# ECO ON THE ROUTED DATABASE: SPLIT OF SLOW WIRES
# The ECO stage's repair judges the nets that it rebuffers by their placement estimate, and when its detailed
# route falls back to routing every net, some wires come out longer than the repair judged them: in the run of
# 5e2b591 the top signed off with two input pins over the 320 ps slew limit at SS (pinbuf_17/A at 346.2 ps, at
# the end of a BUFx16f's 152 um wire, and _20207_/A at 332.4 ps, 96 um from a scan flop's output), both under
# the limit on the extracted route before the repair. This stage reads the extracted parasitics of the routed
# database that SPLIT_FROM names, and gives each input pin whose slew is over eco_split_slew (ps, in
# flow/LEVEL/eco_split.tcl) and which stands further than eco_split_length (um) from its driving cell a buffer
# of eco_split_buffer at the point of the wire nearest to half-way that lies outside the blocks. Only the new
# buffers are legalised, only the changed nets lose their wires, and the eco_reroute stage then routes those
# nets alone. A pin over the slew that stands nearer to its driver is left as it is and listed in the log.
if {[file exists flow/$level/eco_split.tcl]} {
  source flow/$level/eco_split.tcl
}
foreach name {eco_split_slew eco_split_length eco_split_buffer} {
  if {![info exists $name]} {
    error "eco_split: the level sets no $name"
  }
}

read_views
load_stage $::env(SPLIT_FROM)
set ::clock_tree_built 1
read_constraints
foreach corner $active_corners {
  read_spef -corner $corner $build/eco_split_before.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
report_stage_timing eco_split_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_split_before_electrical.txt

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $eco_split_buffer]
if {$master eq "NULL"} {
  error "eco_split: no buffer master $eco_split_buffer"
}
set halo [ord::microns_to_dbu 2.0]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# The slowest pins first, each judged on the parasitics read above.
set slow {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $eco_split_slew} {
    lappend slow [list [get_full_name $pin] $slew]
  }
}
set slow [lsort -real -decreasing -index 1 $slow]
puts "eco_split: [llength $slow] input pins over $eco_split_slew ps"

set start_insts [$block getInsts]
set changed {}
set count 0
foreach item $slow {
  lassign $item pin_name slew
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    puts [format "eco_split: %s at %.1f ps has no driving cell, left as it is" $pin_name $slew]
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$length <= $eco_split_length} {
    puts [format "eco_split: %s at %.1f ps is %.1f um from its driver, left as it is" $pin_name $slew $length]
    continue
  }
  set place [wire_point_outside $x0 $y0 $x1 $y1 $boxes]
  if {$place eq ""} {
    puts "eco_split: no point outside the blocks on the way to $pin_name, left as it is"
    continue
  }
  # The name is the first free one, since a database may hold buffers of an earlier split.
  while {[$block findInst [set name "splitbuf_[incr count]"]] ne "NULL"} {}
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $output
    }
  }
  $iterm connect $output
  $net setDoNotTouch $held
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  lappend changed $net $output
  puts [format "eco_split: %s at %.1f ps, %.1f um from its driver, split by %s at (%.2f, %.2f)" $pin_name $slew \
    $length $name [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
}
puts "eco_split: [expr {[llength $changed] / 2}] nets split"

# PLACEMENT AND GLOBAL ROUTE
# Every cell of the start is locked, so that legalisation moves the new buffers alone; only the cells locked
# here are set free again.
if {[llength $changed]} {
  set locked {}
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  for {set k 1} {$k <= $count} {incr k} {
    set buffer [$block findInst splitbuf_$k]
    if {$buffer ne "NULL" && $buffer ni $start_insts} {
      lassign [$buffer getLocation] x y
      puts [format "eco_split: %s legalised at (%.2f, %.2f)" [$buffer getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y]]
    }
  }
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations 10 -allow_congestion -verbose
}
save_stage eco_split_groute
