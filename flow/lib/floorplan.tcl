# OUTLINE
# A level whose outline is frozen names its core size in frozen_core (width and height, um); the utilization
# then follows from the netlist, under the ceiling max_utilization.
proc size_core {args} {
  global build level frozen_core max_utilization
  if {[info exists frozen_core]} {
    lappend args --core-width [lindex $frozen_core 0] --core-height [lindex $frozen_core 1] \
      --max-utilization $max_utilization
  }
  exec $::env(PYTHON) flow/scripts/size_core.py --level $level {*}$args \
    --tcl $build/size.tcl --json $build/size.json >@ stdout
  uplevel #0 source $build/size.tcl
}

# Standard-cell and macro areas of the linked netlist, by their LEF outlines
proc netlist_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc init_outline {} {
  global die_width die_height core_width core_height core_margin kit_site kit_dir
  initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
      [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $kit_dir/openRoad/make_tracks.tcl
}

proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [string map {\\ ""} [$a getName]] [string map {\\ ""} [$b getName]]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# SRAM STRIPS
# Banks stand in two strips along the south and north core edges, flush with them. Within a strip they go in
# facing pairs, MY beside R0, so that the pins of both banks open into one channel and their shared write
# nets cross it straight on M4. Pairs are spread evenly along the strip.
proc place_sram_strips {banks channel} {
  global core_margin core_width core_height
  set master [[lindex $banks 0] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set per_strip [expr {[llength $banks] / 2}]
  set pairs [expr {$per_strip / 2}]
  set pitch [expr {$core_width / $pairs}]
  set pair_width [expr {2 * $width + $channel}]

  set strips [list $core_margin [expr {$core_margin + $core_height - $height}]]
  set index 0
  foreach y $strips {
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set x [snap [expr {$core_margin + $pair * $pitch + ($pitch - $pair_width) / 2}] 0.054]
      set left [lindex $banks $index]
      set right [lindex $banks [expr {$index + 1}]]
      place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
      place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] \
        -orientation R0
      incr index 2
    }
  }
}

# FIXED CELLS
# A cell goes on the site nearest to (x, y), in its row's orientation, and stays there.
proc place_in_row {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to place"
  }
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_y < [$box yMin] || $target_y >= [$box yMax] || $target_x < [$box xMin] || $target_x >= [$box xMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set site_x [expr {[$box xMin] + ($target_x - [$box xMin]) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row at ($x, $y) for $name"
}

# TAPS
proc insert_taps {halo_x halo_y} {
  global kit_tap_cell
  tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y
}

# PINS
proc edge_span {edge from to} {
  global die_width die_height
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  return "$edge:[format %.3f [expr {$from * $length}]]-[format %.3f [expr {$to * $length}]]"
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# UTILIZATION
# Synthesised standard cells with taps, plus macros, over the core. Tie cells that are split off later do not
# count.
proc report_utilization {} {
  global build planned_utilization
  set utilization [core_utilization]
  set file [open $build/reports/floorplan_utilization.txt w]
  if {[info exists planned_utilization]} {
    puts $file [format "utilization %.1f%% (planned %.1f%%)" [expr {100 * $utilization}] [expr {100 * $planned_utilization}]]
  } else {
    puts $file [format "utilization %.1f%%, partitions included" [expr {100 * $utilization}]]
  }
  close $file
  puts [exec cat $build/reports/floorplan_utilization.txt]
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [expr {$area / $core_area}]
}

# PARTITION GRID
# M1 and M2 rails under M5 and M6 straps, with the M6 straps as the block's supply pins. Each SRAM has its own
# M5 straps, set from its edges so that none straddles an edge, down to its M4 supply bars and up to the M6
# straps. The core's M5 straps stand 2.16 um apart, because at 4.32 the short rows in the pin channels were
# left with a single strap and dropped 1.3%.
proc build_partition_grid {} {
  global sram_master
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  pdngen
}

# ORDERED BUSES
# A bus is spread evenly along its stretch of an edge in bit order, taking the layers in turn, each pin on a
# track of its layer.
proc place_bus_pins {names edge from to layers} {
  global die_width die_height
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set vertical [expr {$edge in {top bottom}}]
  set length [expr {$vertical ? $die_width : $die_height}]
  set start [expr {$from * $length}]
  set step [expr {($to - $from) * $length / max([llength $names] - 1, 1)}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set target [ord::microns_to_dbu [expr {$start + $index * $step}]]
    set track [lindex $tracks [nearest_index $tracks $target]]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set along [ord::dbu_to_microns $track]
    switch $edge {
      left   {set location [list 0 $along]}
      right  {set location [list $die_width $along]}
      bottom {set location [list $along 0]}
      top    {set location [list $along $die_height]}
    }
    set size [expr {$vertical ? [list $width 0.084] : [list 0.084 $width]}]
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc nearest_index {sorted value} {
  set low 0
  set high [expr {[llength $sorted] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $sorted $middle] < $value} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {abs([lindex $sorted $low] - $value) <= abs([lindex $sorted $high] - $value) ? $low : $high}]
}
