source flow/lib/common.tcl
source flow/lib/route.tcl

# ECO ON THE ROUTED DATABASE: THRESHOLD-VOLTAGE SWAP
# After the ECO stage's route, a level may repair setup once more on the extracted parasitics by swapping
# cells to another threshold voltage alone (eco_vt_setup_margin, ps, in flow/LEVEL/eco_vt.tcl). A swap keeps
# the cell's footprint and pins, so every wire stands and nothing is routed again. The stage fails if the
# repair adds, removes or moves a cell, or gives one a master of another size or with other pins.
if {[file exists flow/$level/eco_vt.tcl]} {
  source flow/$level/eco_vt.tcl
}
if {![info exists eco_vt_setup_margin]} {
  error "eco_vt: the level sets no eco_vt_setup_margin"
}

read_views
load_stage eco
set ::clock_tree_built 1
read_constraints
foreach corner $active_corners {
  read_spef -corner $corner $build/eco_vt_before.spef
}
report_stage_timing eco_vt_before

set block [ord::get_db_block]
proc master_shape {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SWAP
# repair_timing -sequence vt_swap stops with a segmentation fault in the global router's callback on this
# database (swapMaster, GRouteDbCbk::instItermsDirty), so the swap is the stage's own: each round takes the
# worst path to every endpoint under the margin and gives each cell on it that has a faster threshold voltage
# of the same size and pins (RVT to LVT, LVT to SLVT; one step a round, clock nets' drivers and the kit's
# barred cells left out) that one, until no endpoint is under the margin or no cell on those paths can be
# swapped.
set faster {R L L SL}
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $eco_vt_setup_margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set round_swaps 0
  set swapped_now {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[dict exists $swapped_now [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" ||
          ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt] || ![dict exists $faster $vt]} {
        continue
      }
      set other_name ${base}_ASAP7_75t_[dict get $faster $vt]
      set other [[ord::get_db] findMaster $other_name]
      if {$other eq "NULL" || [master_shape $other] ne [master_shape $master] ||
          [llength [get_lib_cells -quiet */$other_name]] == 0 ||
          [llength [lmap pattern $kit_dont_use {expr {[string match $pattern $other_name] ? 1 : [continue]}}]]} {
        continue
      }
      $inst swapMaster $other
      dict set swapped_now [$inst getName] 1
      incr round_swaps
    }
  }
  puts [format "eco_vt: round %d, %d endpoints under %.1f ps, %d cells swapped" $round [llength $ends] \
    $eco_vt_setup_margin $round_swaps]
  if {!$round_swaps} {
    break
  }
}

# CHECK
set swapped 0
set insts [$block getInsts]
if {[llength $insts] != [dict size $before]} {
  error "eco_vt: the repair changed the number of cells from [dict size $before] to [llength $insts]"
}
foreach inst $insts {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_vt: the repair added $name"
  }
  lassign [dict get $before $name] master_name location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco_vt: the repair moved $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $master_name} {
    if {[master_shape $master] ne [master_shape [[ord::get_db] findMaster $master_name]]} {
      error "eco_vt: $name changed from $master_name to [$master getName], whose size or pins differ"
    }
    puts "eco_vt: $name $master_name -> [$master getName]"
    incr swapped
  }
}
puts "eco_vt: $swapped cells swapped, none moved or resized"
report_stage_timing eco_vt
report_vt_split eco_vt
save_stage eco_vt
