source flow/lib/common.tcl
source flow/lib/route.tcl

# ECO ON THE SIGNED-OFF DATABASE: REPAIR
# The base's repair on extracted parasitics (flow/stages/eco.tcl), for a database whose start cells must keep
# their places: no buffer of the start is removed, a resized cell keeps its footprint, and legalisation moves
# only the new and the resized cells. The incremental global route is left out, because on the patched row and
# on the top it stopped the setup repair in its first move (GRT-0703), and the nets that the repair changed get
# their guides from a global route of the whole level instead.
foreach {name value} {eco_slew_margin 10 eco_hold_margin 10 eco_setup_margin 0 eco_patch_setup_margin 0} {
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
set start_insts [[ord::get_db_block] getInsts]
set start_masters [lmap inst $start_insts {[$inst getMaster] getName}]

# REPAIR
unset_case_analysis [get_ports {scan_en test_mode}]

# A level can hold the repair to the paths through some blocks' pins (eco_repair_blocks in its setup), where
# only the blocks' views changed and every other path stands as it was signed off. Endpoints off those paths
# get a false path for this session, and cells and nets off them are held through the whole repair; a start
# register that also feeds a block is free, but no repair starts from another path's miss. The blocks' clock
# pins are left out, since their fan-in is the clock tree.
set path_held {}
if {[info exists eco_repair_blocks]} {
  set inputs {}
  set outputs {}
  foreach inst $start_insts {
    if {[[$inst getMaster] getName] ni $eco_repair_blocks} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }

  set block_ends {}
  foreach pin [concat $inputs [get_fanout -from $outputs -flat -endpoints_only]] {
    dict set block_ends $pin 1
  }
  # The timer also lists the open outputs of the tree builder's dummy loads as endpoints.
  set other_ends {}
  foreach pin [sta::endpoints] {
    if {![dict exists $block_ends $pin] && ([get_property $pin is_port] || [get_property $pin direction] ne "output")} {
      lappend other_ends $pin
    }
  }
  set_false_path -setup -hold -to $other_ends

  set on_paths {}
  foreach pin [concat [get_fanin -to $inputs -flat] [get_fanout -from $outputs -flat]] {
    if {![get_property $pin is_port]} {
      dict set on_paths [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set on_paths [sta::sta_to_db_net $net] 1
    }
  }
  foreach object [concat $start_insts [signal_nets]] {
    if {![dict exists $on_paths $object] && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend path_held $object
    }
  }
  puts "eco_repair: [dict size $block_ends] endpoints and [dict size $on_paths] cells and nets on the paths\
    through [join $eco_repair_blocks {, }], [llength $other_ends] endpoints and [llength $path_held] objects held"
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]
# A level may buffer the block input pins that its own wires drive slowly (eco_block_input_slew, ps) and
# split the wires that stay over their slew limit (eco_slow_net_buffer); see flow/lib/route.tcl.
if {[info exists eco_block_input_slew]} {
  buffer_slow_block_inputs $eco_block_input_slew $eco_block_input_buffer
}
if {[info exists eco_slow_net_buffer]} {
  split_slow_nets $eco_slow_net_buffer $reports/eco_slow_nets.txt
}
# repair_design judges the nets that it rebuffers by their placement estimate, so an input pin that was over its
# slew limit on the extracted route can stay over it at the end of a long wire. A level may split, half-way and
# outside the blocks, the net of each such pin that still stands further than eco_routed_split_length (um) from
# its driver.
if {[info exists eco_routed_split_length]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco_slow_net_buffer]
  set halo [ord::microns_to_dbu 2.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set file [open $reports/eco_before_electrical.txt]
  set lines [split [read $file] \n]
  close $file
  set section ""
  set count 0
  foreach line $lines {
    if {[regexp {^max (\S+)$} $line -> section] || $section ne "slew" ||
        ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$length <= $eco_routed_split_length} {
      puts [format "eco_repair: %s is %.1f um from its driver after the repair, left as it is" $pin_name $length]
      continue
    }
    set place [wire_point_outside $x0 $y0 $x1 $y1 $boxes]
    if {$place eq ""} {
      puts "eco_repair: no point outside the blocks on the way to $pin_name, left as it is"
      continue
    }
    set name "routedbuf_[incr count]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $net
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $output
      }
    }
    $iterm connect $output
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    puts [format "eco_repair: %s, %.1f um from its driver, split by %s at (%.2f, %.2f)" $pin_name $length $name \
      [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
  }
}
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 -match_cell_footprint} message]} {
  puts "eco_repair: hold repair stopped: $message"
}

# The patch's own cells may change size first, with every other cell held. Start cells then change only
# their threshold voltage.
set held {}
foreach inst $start_insts {
  if {![string match eco_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_last_gasp -skip_buffer_removal \
  -sequence "sizeup,vt_swap"
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal -match_cell_footprint \
  -sequence "vt_swap,sizeup_match,swap,buffer"

foreach object $path_held {
  $object setDoNotTouch 0
}

# PLACEMENT
# A footprint can cover more than one width (INVx1 and INVx2 on the top), and the patch's cells may be sized
# up, so those stay free. Only the cells locked here are set free again, since macros and blocks come in locked.
set locked {}
foreach inst $start_insts master $start_masters {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master &&
      ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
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
puts "eco_repair: [expr {[llength [[ord::get_db_block] getInsts]] - [llength $start_insts]}] cells added,\
  $changed nets to route again"
global_route -congestion_iterations 10 -allow_congestion -verbose

report_design_area
save_stage eco_groute
