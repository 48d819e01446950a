# CLOCK GATES
# A gate with hundreds of registers needs a deep tree of its own, so the tree builder clocks it far ahead of
# the registers, and its enable loses that time. Such a gate is copied, one copy to each group of at most
# max_sinks nearby registers, so that every copy can drive its registers without a tree. A level may also
# bound a group's half-perimeter (max_span, um; 0 leaves it free): a gate's registers that placement spreads
# over a long span are driven over a long wire of the gate's own, with no tree buffer on it. With reach above 0
# (um), a gate that keeps all its registers also moves to their centre when it stands further from it than
# that: placement leaves it beside its enable logic, and its own wire then runs the whole way to them.
proc split_clock_gates {max_sinks {max_span 0} {reach 0}} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $max_span]
  set reach [ord::microns_to_dbu $reach]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [split_by_location $sinks $max_sinks $span]
    if {[llength $groups] <= 1} {
      if {$reach > 0 && [llength $sinks]} {
        lassign [sink_centre $sinks] x y
        lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr moved
        }
      }
      continue
    }
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $inst
        set net $gated
      } else {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
        foreach name {CLK ENA SE} {
          [$copy findITerm $name] connect [[$inst findITerm $name] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_part$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          [lindex $sink 0] connect $net
        }
      }
      $copy setLocation {*}[sink_centre $group]
      $copy setPlacementStatus PLACED
      incr index
    }
    puts "[$inst getName]: [llength $sinks] registers over $index gates"
  }
  if {$reach > 0} {
    puts "Moved $moved clock gates to the centre of their registers"
  }
}

# Centre of a list of {item x y}, in database units.
proc sink_centre {items} {
  set x_sum 0.0
  set y_sum 0.0
  foreach item $items {
    set x_sum [expr {$x_sum + [lindex $item 1]}]
    set y_sum [expr {$y_sum + [lindex $item 2]}]
  }
  return [list [expr {round($x_sum / [llength $items])}] [expr {round($y_sum / [llength $items])}]]
}

# Halves a list of {item x y} across its longer side until every part has at most size items and, when span
# is above 0, a half-perimeter of at most span (in database units).
proc split_by_location {items size {span 0}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && ($span <= 0 || $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

# Groups of iterms whose half-perimeter is at most max_span um (all in one group when max_span is 0).
proc sink_groups {iterms max_span} {
  if {$max_span <= 0} {
    return [list $iterms]
  }
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  set groups {}
  foreach group [split_by_location $items [llength $items] [ord::microns_to_dbu $max_span]] {
    lappend groups [lmap item $group {lindex $item 0}]
  }
  return $groups
}

# Every gate drives its registers without a tree of its own, so it is sized for about a cluster's load.
proc resize_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no clock gate master $master_name"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "Resized $count clock gates to $master_name"
}

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the registers, so their clock pins
# are taken off the clock before the tree is built and hung on the register tree afterwards.
proc macro_clock_pins {master names} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach name $names {
      set net [[$inst findITerm $name] getNet]
      if {$net ne "NULL"} {
        lappend pins [list $inst $name [$net getName]]
      }
    }
  }
  return $pins
}

proc disconnect_macro_clocks {pins} {
  foreach pin $pins {
    lassign $pin inst name net
    [$inst findITerm $name] disconnect
  }
  puts "Disconnected [llength $pins] macro clock pins"
}

# Each macro gets a buffer of its own beside its clock pins, a copy of the nearest leaf buffer of the register
# tree fed from the same net, so that its pins are clocked at the latency of the registers around it. A
# macro pin is 25 fF, as much as fifty flops, which is why it is not simply added to a leaf net.
proc hang_macro_clocks {pins} {
  set block [ord::get_db_block]
  set by_inst {}
  foreach pin $pins {
    lassign $pin inst name net
    dict lappend by_inst [$inst getName] $name
    dict set root_of [$inst getName] $net
  }
  set leaves_of {}
  set count 0
  dict for {inst_name names} $by_inst {
    set inst [$block findInst $inst_name]
    set root [dict get $root_of $inst_name]
    if {![dict exists $leaves_of $root]} {
      dict set leaves_of $root [ungated_leaf_buffers [$block findNet $root]]
    }
    set leaves [dict get $leaves_of $root]
    if {![llength $leaves]} {
      error "no leaf buffer of the register tree on $root for $inst_name"
    }

    # pin centre
    set x 0
    set y 0
    foreach name $names {
      lassign [[$inst findITerm $name] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / [llength $names]}]
    set y [expr {$y / [llength $names]}]

    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }

    set buffer_name "clkbuf_macro_[incr count]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $buffer_name]
    set output [odb::dbNet_create $block "${buffer_name}_net"]
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [clock_buffer_input $nearest]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    foreach name $names {
      [$inst findITerm $name] connect $output
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s beside %s, fed like %s (%.1f um away)" $inst_name $buffer_name [join $names ", "] \
      [$nearest getName] [ord::dbu_to_microns [expr {round($best)}]]]
  }
}

# CLOCK TREE WALK
# The leaf buffers of a clock tree, reached from a net through buffers and inverters alone, so never below a
# clock gate. A buffer counts as part of the tree only if it drives something: the tree builder hangs dummy
# loads with open outputs on some nets.
proc ungated_leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach inst [tree_buffers_on $net] {
      set output [clock_buffer_output $inst]
      if {[llength [tree_buffers_on $output]]} {
        lappend queue $output
      } elseif {![string match INV* [[$inst getMaster] getName]]} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

proc tree_buffers_on {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [clock_buffer_output $inst]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc clock_buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# LEVELLING
# A register should sit exactly one cell below a leaf net of the tree, a buffer or a clock gate. The tree
# builder hangs a lone sink cluster straight on a branch net, so such sinks first get a leaf buffer of their
# own. The registers on every leaf net then move behind a buffer of their own, while the clock gates stay on
# the leaf net, so that gated registers no longer lag the others by the gate's delay. With max_span (um) above
# 0, a leaf net's registers get one such buffer for each group within that half-perimeter.
proc level_clock_sinks {root master_name {max_span 0}} {
  set master [[ord::get_db] findMaster $master_name]
  set branches 0
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set buffers [tree_buffers_on $net]
    foreach inst $buffers {
      lappend queue [clock_buffer_output $inst]
    }
    if {[llength $buffers] && [llength [clock_sinks_on $net 1]]} {
      move_behind_buffer [clock_sinks_on $net 1] $net $master "clkbuf_branch_[$root getName]_[incr branches]"
    }
  }

  set levels 0
  foreach leaf [ungated_leaf_buffers $root] {
    set leaf_net [clock_buffer_output $leaf]
    set registers [clock_sinks_on $leaf_net 0]
    if {[llength $registers]} {
      foreach group [sink_groups $registers $max_span] {
        move_behind_buffer $group $leaf_net $master "clkbuf_level_[$root getName]_[incr levels]"
      }
    }
  }
  puts "Gave $branches lone sink groups a leaf buffer and $levels leaf nets' registers a buffer of their own"
}

# Input pins on a net that are not tree buffers or dummy loads. With gates 0, clock gates are left out too.
proc clock_sinks_on {net gates} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || [regexp {^(BUF|INV)} $name] || (!$gates && [string match ICG* $name])} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc move_behind_buffer {iterms net master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    $iterm connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation [expr {round($x_sum / [llength $iterms])}] [expr {round($y_sum / [llength $iterms])}]
  $buffer setPlacementStatus PLACED
}

# USEFUL SKEW
# Each gate whose name matches is fed through a chain of buffers, so that it and its registers are clocked
# later than the rest of the tree.
proc delay_clock_gates {pattern master_name stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
      incr count
      set name "[$inst getName]_late$stage"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $output
        }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    $clock_pin connect $net
  }
  puts "Inserted $count clock buffers ahead of the gates $pattern"
}

# REPORTS
# The global router's usage table and total overflow. A log without the table fails, since the overflow then
# is not known.
proc write_congestion_report {log file_name} {
  set lines [split $log "\n"]
  set start [lsearch -regexp $lines {Final congestion report}]
  set end [lsearch -regexp $lines {Total wirelength}]
  if {$start < 0 || $end < $start} {
    error "no congestion table in the global router's log"
  }
  set table [lrange $lines $start $end]
  set total [lsearch -inline -regexp $table {^Total\s}]
  if {![regexp {(\d+)\s*$} $total -> overflow]} {
    error "no total overflow in the global router's table"
  }
  set file [open $file_name w]
  puts $file [join $table "\n"]
  puts $file "overflow $overflow"
  close $file
  puts "Global route overflow $overflow"
  return $overflow
}

# Usage of every global route cell, from the router's congestion map, for the picture in the reports. The
# map is filled only in a session with the GUI (openroad -gui, off screen).
proc dump_congestion_map {file_name} {
  if {![gui::enabled]} {
    error "the congestion map needs a session with the GUI"
  }
  gui::dump_heatmap Routing $file_name
  if {![file exists $file_name] || [file size $file_name] == 0} {
    error "no congestion map written to $file_name"
  }
}

# Counts the detailed router's markers by type and layer. A report that cannot be read counts as failed.
proc report_route_violations {drc_file summary_file} {
  if {![file exists $drc_file]} {
    error "no router report $drc_file"
  }
  set file [open $drc_file]
  set text [read $file]
  close $file
  set counts {}
  set total 0
  set type ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*bbox\s*=.*on Layer\s+(\S+)} $line -> layer]} {
      if {$type eq ""} {
        error "marker without a type in $drc_file: $line"
      }
      dict incr counts "$type on $layer"
      incr total
      set type ""
    }
  }
  set file [open $summary_file w]
  puts $file "violations $total"
  dict for {kind number} $counts {
    puts $file [format "%6d  %s" $number $kind]
  }
  close $file
  puts [exec cat $summary_file]
  return $total
}

# BLOCK CLOCK PINS
# A hardened block clocks its registers through a tree of its own, whose mean latency its abstract stage wrote
# down. Its clock pin therefore needs the top's mean register latency less that, which is early. The block pins
# get a buffered net of their own from the clock port, and then whichever side is early, the top's tree or a
# block pin, is delayed one buffer at a time until both are within half a buffer of the later one.
proc feed_block_clocks {pins port master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root [[$block findBTerm $port] getNet]
  set iterms [lmap pin $pins {[lindex $pin 0] findITerm [lindex $pin 1]}]
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set feed [insert_clock_buffer $iterms $root $master clkbuf_blocks $x $y]
  repair_clock_nets
  return $feed
}

# Puts a buffer between a net and some of its loads, at the given place, and returns the buffer.
proc insert_clock_buffer {iterms net master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Mean latency of the top's own registers, the blocks left out, in ps at the slow corner.
proc top_register_latency {block_masters} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / max($count, 1)}]
}

# Arrival of each block's registers in ps at the slow corner: its clock pin's arrival and its own mean latency.
proc block_register_latencies {pins} {
  global build
  set latencies {}
  foreach pin $pins {
    lassign $pin inst name
    set master [[$inst getMaster] getName]
    set file [open build/$master/${master}_slow.latency]
    set own [string trim [read $file]]
    close $file
    set arrival [get_property [get_pins "[$inst getName]/$name"] arrival_max_rise]
    dict set latencies [$inst getName] [expr {$arrival + $own}]
  }
  return $latencies
}

# Each round delays the top's tree at its root, or a block at its clock pin, by one buffer (about step ps)
# wherever that side is early by more than one buffer. A threshold of half a buffer made the rounds chase each
# other, because one buffer at the root delays the blocks fed beside it as well.
proc balance_block_clocks {pins port block_masters master_name step} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] found port_x port_y
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set top [top_register_latency $block_masters]
    set blocks [block_register_latencies $pins]
    set target [tcl::mathfunc::max $top {*}[dict values $blocks]]
    set line [format "Clock balance %d: top %.1f ps" $round $top]
    dict for {name latency} $blocks {
      append line [format ", %s %.1f ps" $name $latency]
    }
    puts $line

    set moved 0
    if {$top < $target - $step} {
      set loads {}
      foreach iterm [$root getITerms] {
        if {[[$iterm getInst] getName] ne "clkbuf_blocks"} {
          lappend loads $iterm
        }
      }
      insert_clock_buffer $loads $root $master "clkbuf_top_delay_$round" $port_x $port_y
      set moved 1
    }
    foreach pin $pins {
      lassign $pin inst name
      if {[dict get $blocks [$inst getName]] < $target - $step} {
        set iterm [$inst findITerm $name]
        lassign [$iterm getAvgXY] found x y
        insert_clock_buffer [list $iterm] [$iterm getNet] $master "clkbuf_[$inst getName]_delay_$round" $x $y
        set moved 1
      }
    }
    if {!$moved} {
      return
    }
  }
  error "the block clocks did not balance in 20 rounds"
}

# CLOCK GROUPS
# A level can split its own sinks by place into groups (clock_groups in its clock.tcl: a name and a box in
# fractions of the die for each). Each group gets a root buffer at the centre of its sinks and a tree of its
# own, and the clock port then drives only the group roots and the blocks' feed buffers.
proc split_clock_groups {port groups master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root [[$block findBTerm $port] getNet]
  set members [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name [clock_group_at $groups $x $y]
    dict lappend members $name [list $iterm $x $y]
  }
  set nets {}
  dict for {name sinks} $members {
    set x_sum 0.0
    set y_sum 0.0
    foreach sink $sinks {
      set x_sum [expr {$x_sum + [lindex $sink 1]}]
      set y_sum [expr {$y_sum + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    set buffer [insert_clock_buffer [lmap sink $sinks {lindex $sink 0}] $root $master clkroot_$name \
      [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    lappend nets [clock_buffer_output $buffer]
    puts [format "Clock group %s: %d sinks behind clkroot_%s at (%.1f, %.1f)" $name $count $name \
      [ord::dbu_to_microns [expr {round($x_sum / $count)}]] [ord::dbu_to_microns [expr {round($y_sum / $count)}]]]
  }
  return $nets
}

proc clock_group_at {groups x y} {
  set die [[ord::get_db_block] getDieArea]
  set across [expr {double($x - [$die xMin]) / [$die dx]}]
  set up [expr {double($y - [$die yMin]) / [$die dy]}]
  foreach {name box} $groups {
    lassign $box left bottom right top
    if {$across >= $left && $across <= $right && $up >= $bottom && $up <= $top} {
      return $name
    }
  }
  error "no clock group holds the point ($across, $up) of the die"
}

# Each block clock pin gets a feed buffer of its own beside it, so that each block can be delayed alone.
proc feed_block_pins {pins port master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root [[$block findBTerm $port] getNet]
  foreach pin $pins {
    lassign $pin inst name
    set iterm [$inst findITerm $name]
    lassign [$iterm getAvgXY] found x y
    insert_clock_buffer [list $iterm] $root $master "clkfeed_[$inst getName]" $x $y
  }
  repair_clock_nets
}

# Mean arrival of each group's registers, the blocks left out, in ps at the slow corner.
proc group_register_latencies {groups block_masters} {
  set sums {}
  set counts {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $block_masters} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"core_clk" ni $clocks} {
      continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set name [clock_group_at $groups $x $y]
    if {![dict exists $sums $name]} {
      dict set sums $name 0.0
    }
    dict set sums $name [expr {[dict get $sums $name] + [get_property $pin arrival_max_rise]}]
    dict incr counts $name
  }
  set latencies {}
  dict for {name sum} $sums {
    dict set latencies $name [expr {$sum / [dict get $counts $name]}]
  }
  return $latencies
}

# Each round delays, by one buffer, every group root and every block pin whose registers are early by more
# than one buffer against the latest branch. An offset (ps) aims a branch that much later than the others.
proc balance_clock_branches {groups pins block_masters master_name step {offsets {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  for {set round 0} {$round < 20} {incr round} {
    # Buffers inserted over a partition or its halo move up to 50 um in legalisation, so each round measures
    # the legalised tree.
    detailed_placement
    estimate_parasitics -placement
    set branches [dict merge [group_register_latencies $groups $block_masters] [block_register_latencies $pins]]
    set line "Clock balance $round:"
    set aims {}
    dict for {name latency} $branches {
      append line [format " %s %.1f ps" $name $latency]
      set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
      dict set aims $name [expr {$latency - $offset}]
    }
    puts $line
    set target [tcl::mathfunc::max {*}[dict values $aims]]

    set moved 0
    dict for {name latency} $aims {
      if {$latency >= $target - $step} {
        continue
      }
      set root [$block findInst clkroot_$name]
      if {$root ne "NULL"} {
        set iterm [lindex [lmap term [$root getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      } else {
        set iterm [[$block findInst $name] findITerm clk]
      }
      lassign [$iterm getAvgXY] found x y
      insert_clock_buffer [list $iterm] [$iterm getNet] $master "clkdelay_${name}_$round" $x $y
      set moved 1
    }
    if {!$moved} {
      return
    }
  }
  error "the clock branches did not balance in 20 rounds"
}

# EARLY SINKS
# The tree builder can leave a few registers on a short branch of their own, near a root, far ahead of the
# rest of their clock's sinks: at the top, the core reset's two synchroniser stages, which placement puts in
# the middle channel, were clocked 200 ps before every other register. Each round measures the arrival of
# every register clock pin at the slow corner, the blocks left out, and each leaf net whose pins arrive more
# than limit ps before their clock's median gets a chain of buffers (about step ps each) between it and those
# pins, enough to bring them to one buffer before the median.
proc delay_early_sinks {block_masters master_name step limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals {}
    set pins {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $block_masters} {
        continue
      }
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[llength $clocks] != 1} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      dict lappend arrivals $clocks $arrival
      lappend pins [list $clocks $arrival [sta::sta_to_db_inst $cell] [get_property $pin lib_pin_name]]
    }
    set medians {}
    dict for {clock values} $arrivals {
      set sorted [lsort -real $values]
      dict set medians $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
    }

    # early pins by leaf net
    set early {}
    foreach pin $pins {
      lassign $pin clock arrival inst name
      set median [dict get $medians $clock]
      if {$arrival < $median - $limit} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        dict lappend early [$net getName] [list $iterm [expr {$median - $arrival}]]
      }
    }
    if {![dict size $early]} {
      puts "Early sinks: none after $round rounds, $count buffers"
      return
    }
    dict for {net_name members} $early {
      set net [$block findNet $net_name]
      set iterms [lmap member $members {lindex $member 0}]
      set lag [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      set stages [expr {max(1, int(ceil($lag / $step)) - 1)}]
      set x_sum 0.0
      set y_sum 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set x [expr {$x_sum / [llength $iterms]}]
      set y [expr {$y_sum / [llength $iterms]}]
      set loads $iterms
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_clock_buffer $loads $net $master "clkdelay_early_[incr count]" $x $y]
        set loads [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      }
      puts [format "Early sinks, round %d: %d pins on %s, %.1f ps before the median, %d buffers" $round \
        [llength $iterms] $net_name $lag $stages]
    }
  }
  error "the early clock sinks did not reach the median in 8 rounds"
}

# The trunk runs from the clock port through the repair buffers to the group roots and the block pins.
proc trunk_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match clkroot_* [$inst getName]] ||
          ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [clock_buffer_output $inst]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

# DONT-TOUCH CELLS
# The top's buffers at the cache's west pins are marked dont-touch so that setup repair keeps them. Some
# commands stop or skip at such a cell: repair_design cannot buffer in front of one (RSZ-3006) and
# global_connect leaves its supply pins on no net (ODB-0383). Those commands run with the marks lifted.
proc with_dont_touch_lifted {body} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set status [catch {uplevel 1 $body} message options]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return -options $options $message
}

# TRANSITIONS AT THE ROUTED TOP
# A partition's timing view gives each input pin one setup figure, measured with the fast transition of the
# driving cell that the partition's SDC puts on its inputs, so a slow transition at the pin makes the
# partition's first cells later than the view says: the flat timing found a row's configuration input 71 ps
# later than the view, where the top drove it at 269 ps over 150 um. Every block input pin whose transition
# is over limit (ps) gets a buffer of master_name just outside the block, which drives that pin alone.
proc buffer_slow_block_inputs {limit master_name} {
  global block_masters
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no buffer master $master_name"
  }
  set step [ord::microns_to_dbu 2.0]
  set slow {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend slow [list $inst $iterm $slew]
      }
    }
  }
  set count 0
  foreach item $slow {
    lassign $item inst iterm slew
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance buffer_x buffer_y
    set name "pinbuf_[incr count]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    set net [$iterm getNet]
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $net
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $output
      }
    }
    $iterm connect $output
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s/%s at %.1f ps" $name [$inst getName] [[$iterm getMTerm] getName] $slew]
  }
  puts "Buffered $count block input pins over $limit ps"
}

# A load pin still over its slew limit after the repair sits at the end of a long wire, which a driver of
# any size does not make fast (a BUFx6f's 143 um in the middle channel gave 361 ps at SS). Such a wire gets a
# buffer of master_name on one of its two L-shaped paths, at the point nearest to half-way that lies outside
# every block.
proc split_slow_nets {master_name report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no buffer master $master_name"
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
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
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
      puts "split_slow_nets: $pin_name has no driving cell, left as it is"
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set place [wire_point_outside $x0 $y0 $x1 $y1 $boxes]
    if {$place eq ""} {
      puts "split_slow_nets: every point of both L-shaped paths to $pin_name lies in a block, left as it is"
      continue
    }
    set name "slowbuf_[incr count]"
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
    $buffer setLocation [expr {round([lindex $place 0])}] [expr {round([lindex $place 1])}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s, %.1f um from its driver, buffer at (%.2f, %.2f)" $name $pin_name \
      [ord::dbu_to_microns $length] [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
  }
  puts "Split $count slow nets"
}

# The point nearest to half-way along the two L-shaped paths from (x0, y0) to (x1, y1), searched in 2 um
# steps, that lies in none of boxes; empty if there is none.
proc wire_point_outside {x0 y0 x1 y1 boxes} {
  set width [expr {abs($x1 - $x0)}]
  set height [expr {abs($y1 - $y0)}]
  set length [expr {$width + $height}]
  set dx [expr {$x1 >= $x0 ? 1 : -1}]
  set dy [expr {$y1 >= $y0 ? 1 : -1}]
  set step [ord::microns_to_dbu 2.0]
  for {set k 0} {$k * $step <= $length / 2} {incr k} {
    foreach distance [list [expr {$length / 2 - $k * $step}] [expr {$length / 2 + $k * $step}]] {
      set points [list \
        [list [expr {$x0 + $dx * min($distance, $width)}] [expr {$y0 + $dy * max(0, $distance - $width)}]] \
        [list [expr {$x0 + $dx * max(0, $distance - $height)}] [expr {$y0 + $dy * min($distance, $height)}]]]
      foreach point $points {
        lassign $point x y
        set inside 0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          return [list [expr {round($x)}] [expr {round($y)}]]
        }
      }
    }
  }
  return ""
}
