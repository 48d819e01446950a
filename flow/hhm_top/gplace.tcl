# WEST INPUT LOGIC
# Global placement leaves the cycle-0 logic between desc_valid and the west registers (the key register's
# multiplexer, the query insert decision, the op flags) in the south-east with the rest of the top's logic.
# After global placement and before the chains are stitched, each bit of the input register and of the query
# key goes beside its own desc_data pin along the west channel, and the combinational cells that feed them
# follow. A cell that also feeds the south-east is copied, and the copy takes the west loads, so that no path
# crosses the die twice. The copies are few simple gates and buffers (desc_valid's buffer and the taken gate).
# The inverter behind each register's QN goes with it, so that each op bus net leaves the west channel once,
# at the mouth of the middle channel. The query key's read word stands at the west end of the south channel,
# whose buses reach the register file without the middle channel. The query key's write data register stays
# where global placement put it: synthesis merged it with the register file's own, which serves the whole top.

# Where each west register goes: {register bit} or {key bit} for a column beside desc_data[bit], {south index}
# for the west end of the south channel, {mouth index} beside the middle channel's mouth, {fixed 0} for the
# decision flops that the floorplan fixes, or "" for a register that is not pulled.
proc west_slot {name} {
  if {[regexp {^op_key\\\[([0-9]+)\\\]_reg$} $name -> bit]} {
    return [list register $bit]
  }
  if {[regexp {^u_descriptor_input\.g_word\\\[([0-9]+)\\\]\.key_word\\\[([0-9]+)\\\]_reg$} $name -> word bit]} {
    return [list key [expr {32 * $word + $bit}]]
  }
  if {[regexp {^u_descriptor_input\.key_last\\\[([0-9]+)\\\]_reg$} $name -> bit]} {
    return [list key [expr {288 + $bit}]]
  }
  if {[regexp {^op_length\\\[([0-9]+)\\\]_reg$} $name -> bit]} {
    return [list register [expr {296 + $bit}]]
  }
  if {[regexp {^u_descriptor_input\.tail\\\[([0-9]+)\\\]_reg$} $name -> bit]} {
    return [list register [expr {312 + $bit}]]
  }
  if {[regexp {^query_read_word\\\[([0-9]+)\\\]_reg$} $name -> bit]} {
    return [list south $bit]
  }
  if {[regexp {^op_epoch\\\[([0-9]+)\\\]_reg$} $name -> bit]} {
    return [list mouth $bit]
  }
  if {$name eq "u_descriptor_input.key_reset_n_reg"} {
    return [list mouth 2]
  }
  if {$name in {op_valid_reg op_query_reg query_request_reg query_busy_reg query_timeout_reg}} {
    return [list fixed 0]
  }
  return ""
}

proc west_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[west_slot [$inst getName]] ne ""} {
      lappend registers $inst
    }
  }
  return $registers
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Copies a gate for the given loads of its output, which move to the copy's own net.
proc copy_for_loads {inst loads} {
  set block [ord::get_db_block]
  set name "[$inst getName]_west"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set net [odb::dbNet_create $block "${name}_net"]
  [$copy findITerm [[[output_iterm $inst] getMTerm] getName]] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $copy
}

# A register is followed through its data input only, so the scan enable and scan input nets stay out.
proc input_drivers {inst} {
  set drivers {}
  set register [is_register $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$register && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        lappend drivers [$source getInst]
      }
    }
  }
  return $drivers
}

proc pull_west_logic {max_depth max_copies} {
  set block [ord::get_db_block]
  set row0 [[$block findInst u_row0] getBBox]
  set row2 [[$block findInst u_row2] getBBox]
  set mouth_y [expr {([$row2 yMax] + [$row0 yMin]) / 2}]

  # Registers: the input register's bits in the column nearest the rows and the query key's bits in the
  # next, each beside its desc_data pin; the rest as west_slot says.
  set core_x [[$block getCoreArea] xMin]
  set core_y [[$block getCoreArea] yMin]
  set west [dict create]
  foreach register [west_registers] {
    lassign [west_slot [$register getName]] kind index
    if {$kind ne "fixed" && [$register getPlacementStatus] ni {FIRM LOCKED}} {
      switch $kind {
        register - key {
          set pin [[$block findBTerm "desc_data\[$index\]"] getBBox]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set x [ord::microns_to_dbu [expr {$kind eq "register" ? 8.0 : 5.6}]]
        }
        south {
          set x [expr {$core_x + [ord::microns_to_dbu [expr {0.4 + 1.6 * ($index % 11)}]]}]
          set y [expr {$core_y + [ord::microns_to_dbu [expr {0.54 * ($index / 11)}]]}]
        }
        mouth {
          set x [ord::microns_to_dbu 8.0]
          set y [expr {$mouth_y + ($index - 1) * 540}]
        }
      }
      $register setLocation $x $y
      $register setPlacementStatus PLACED
    }
    dict set west [$register getName] $register
  }

  # Cone: the combinational fan-in of the registers, max_depth levels deep.
  set cone [dict create]
  set frontier [dict values $west]
  for {set level 1} {$level <= $max_depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach driver [input_drivers $inst] {
        set name [$driver getName]
        if {[dict exists $cone $name] || [dict exists $west $name] || [is_register $driver]
            || [$driver getPlacementStatus] in {FIRM LOCKED COVER}} {
          continue
        }
        dict set cone $name $driver
        lappend next $driver
      }
    }
    set frontier $next
  }

  # Order: a cell comes after every cone cell that it drives.
  set order {}
  set done [dict create]
  set pending [dict keys $cone]
  while {[llength $pending] > 0} {
    set waiting {}
    foreach name $pending {
      set ready 1
      foreach iterm [[[output_iterm [dict get $cone $name]] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $cone $load] && ![dict exists $done $load] && $load ne $name} {
          set ready 0
          break
        }
      }
      if {$ready} {
        lappend order $name
      } else {
        lappend waiting $name
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      set order [concat $order $waiting]
      break
    }
    foreach name $order {
      dict set done $name 1
    }
    set pending $waiting
  }

  # Placement: a cell whose loads are all west moves beside its nearest west load; a small cell with loads on
  # both sides is copied for its west loads; any other cell stays.
  set moved 0
  set copies 0
  foreach name $order {
    set driver [dict get $cone $name]
    set net [[output_iterm $driver] getNet]
    set west_loads {}
    set other_loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[dict exists $west [[$load getInst] getName]]} {
        lappend west_loads $load
      } else {
        incr other_loads
      }
    }
    if {[llength $west_loads] == 0} {
      continue
    }
    if {$other_loads > 0} {
      if {$copies >= $max_copies || [llength [$driver getITerms]] > 7} {
        continue
      }
      set driver [copy_for_loads $driver $west_loads]
      incr copies
    }
    lassign [[[lindex $west_loads 0] getInst] getLocation] x y
    $driver setLocation [expr {max($x - 540, [ord::microns_to_dbu 2.5])}] $y
    $driver setPlacementStatus PLACED
    dict set west [$driver getName] $driver
    incr moved
  }
  # Followers: an inverter or buffer on a pulled register's output goes beside the register.
  set followers 0
  foreach register [west_registers] {
    set output [output_iterm $register]
    if {$output eq "NULL"} {
      continue
    }
    lassign [$register getLocation] x y
    foreach load [[$output getNet] getITerms] {
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[$load isInputSignal] && [regexp {^(INV|BUF)} $master] && [$cell getPlacementStatus] ni {FIRM LOCKED}} {
        $cell setLocation [expr {$x + 1400}] $y
        $cell setPlacementStatus PLACED
        incr followers
      }
    }
  }
  # Clock gates: a gate whose registers are all pulled goes to their centre, so that its gated clock does not
  # cross the die (the last key word's gate stood in the south-east).
  set gates [dict create]
  foreach register [west_registers] {
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set gates [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set gates_moved 0
  dict for {name gate} $gates {
    set x_sum 0
    set y_sum 0
    set count 0
    set outside 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![dict exists $west [[$iterm getInst] getName]]} {
        incr outside
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
    if {$count > 0 && $outside == 0 && [$gate getPlacementStatus] ni {FIRM LOCKED}} {
      set gate_x [expr {$x_sum / $count - 1600}]
      set gate_y [expr {$y_sum / $count}]
      $gate setLocation $gate_x $gate_y
      $gate setPlacementStatus PLACED
      incr gates_moved
      # The gate's enable logic, when it drives this gate alone, goes beside it: it joins the register file's
      # write strobe and the query key's local reset, and left in the middle of the die it took two long wires
      # into an enable that the gate samples ahead of its registers' clock.
      set enable [[$gate findITerm ENA] getNet]
      if {$enable ne "NULL" && [llength [$enable getITerms]] == 2 && [llength [$enable getBTerms]] == 0} {
        foreach iterm [$enable getITerms] {
          set driver [$iterm getInst]
          if {[$iterm isOutputSignal] && ![is_register $driver] && [$driver getPlacementStatus] ni {FIRM LOCKED}} {
            $driver setLocation [expr {max($gate_x - 1000, [ord::microns_to_dbu 2.5])}] $gate_y
            $driver setPlacementStatus PLACED
          }
        }
      }
    }
  }
  global_connect
  puts "west input logic: [llength [west_registers]] registers, $moved cells moved, $copies of them copies,\
    $followers output inverters and buffers beside their registers, $gates_moved clock gates beside their registers"
}

# WEST FAN-OUT TREES
# A net that reaches dozens of cells along the west channel (the key multiplexer's select, the query key's
# reset) gets a tree of two levels here: the loads in runs of at most 24 along the channel, each run behind a
# buffer at its centre, and those buffers behind one trunk buffer for each side of the driver. Left to
# electrical repair, such a net became a chain of ten buffers down the channel (400 ps at SS).
proc west_fanout_trees {min_loads min_span} {
  set block [ord::get_db_block]
  set west_edge [[[$block findInst u_row0] getBBox] xMin]
  set run_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set trees 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        if {$x < $west_edge} {
          lappend loads [list $iterm $x $y]
        }
      }
    }
    # Tie cells stay as they are: the scan inputs' tie is taken apart when the chains are stitched.
    if {$driver eq "NULL" || [llength $loads] < $min_loads
        || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set ys [lmap load $loads {lindex $load 2}]
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < [ord::microns_to_dbu $min_span]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set name "west_tree_$trees"
    set sides [dict create]
    set sorted [lsort -integer -index 2 $loads]
    set runs [expr {([llength $sorted] + 23) / 24}]
    set size [expr {([llength $sorted] + $runs - 1) / $runs}]
    for {set run 0} {$run < $runs} {incr run} {
      set members [lrange $sorted [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
      set x_sum 0
      set y_sum 0
      foreach member $members {
        incr x_sum [lindex $member 1]
        incr y_sum [lindex $member 2]
      }
      set x [expr {$x_sum / [llength $members]}]
      set y [expr {$y_sum / [llength $members]}]
      set buffer [odb::dbInst_create $block $run_master "${name}_run$run"]
      set run_net [odb::dbNet_create $block "${name}_run${run}_net"]
      [$buffer findITerm Y] connect $run_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $run_net
      }
      $buffer setLocation [expr {max($x - 1000, [ord::microns_to_dbu 2.5])}] $y
      $buffer setPlacementStatus PLACED
      dict lappend sides [expr {$y >= $driver_y ? "north" : "south"}] $buffer
    }
    dict for {side buffers} $sides {
      set trunk [odb::dbInst_create $block $trunk_master "${name}_$side"]
      set trunk_net [odb::dbNet_create $block "${name}_${side}_net"]
      [$trunk findITerm Y] connect $trunk_net
      [$trunk findITerm A] connect $net
      foreach buffer $buffers {
        [$buffer findITerm A] connect $trunk_net
      }
      set offset [ord::microns_to_dbu [expr {$side eq "north" ? 1.0 : -1.0}]]
      $trunk setLocation [expr {max($driver_x, [ord::microns_to_dbu 2.5])}] [expr {$driver_y + $offset}]
      $trunk setPlacementStatus PLACED
    }
    puts "[$net getName]: [llength $loads] west loads in $runs runs behind [dict size $sides] trunk buffers"
    incr trees
  }
  global_connect
}

# GLOBAL PLACEMENT BUFFERS
# Timing-driven global placement keeps the buffers of its first electrical repair (place*), which were placed
# for the registers' old positions: op_key bits ran from the west channel through two of them in the
# south-east and back. They are removed before the west logic moves, and the place stage's repair buffers
# the nets again from the final positions.
proc remove_placement_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^place[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "removed [llength $names] buffers of global placement"
}

# DECISION ENABLES
# The taken gate at the west edge reads CTRL.enable and STATUS.ready in the cycle of desc_valid, and 300-odd
# input register bits hang on its output, so both registers go beside the middle channel's mouth. Left in the
# south-east with the register file, ready_reg crossed the die into the gate (-79 ps at SS after global route).
# The gates of each data input that feed nothing else go along, since ready's AND of the five ep_ready pins
# otherwise stays in the south-east and its path crosses the die twice. The registers' other loads (read data,
# epoch control, the APB side's synchroniser) take the crossing instead.
proc place_decision_enables {names first_index max_depth} {
  set block [ord::get_db_block]
  set row0 [[$block findInst u_row0] getBBox]
  set row2 [[$block findInst u_row2] getBBox]
  set mouth_y [expr {([$row2 yMax] + [$row0 yMin]) / 2}]
  set x [ord::microns_to_dbu 8.0]
  set index $first_index
  foreach name $names {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      error "place_decision_enables: no register $name"
    }
    set y [expr {$mouth_y + ($index - 1) * 540}]
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr index

    set moved 0
    set frontier [list $register]
    for {set level 1} {$level <= $max_depth && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach inst $frontier {
        foreach driver [input_drivers $inst] {
          set net [[output_iterm $driver] getNet]
          set loads 0
          foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
          }
          if {[is_register $driver] || $loads != 1 || [llength [$net getBTerms]] > 0} {
            continue
          }
          $driver setLocation [expr {$x + 1400 * $level}] $y
          $driver setPlacementStatus PLACED
          lappend next $driver
          incr moved
        }
      }
      set frontier $next
    }
    puts "place_decision_enables: $name and $moved gates of its data input beside the mouth"
  }
}

# CORE RESET
# The rows take the synchronised core reset as a synchronous reset of their key shadow's clock gates, and ask for
# it about 190 ps before the clock at SS. Global placement leaves the synchroniser in the south-east with the
# register file, 370 um from u_row0's pin. Its two stages, their ties, the test-mode multiplexer and the gates
# that drive the reset's net go to the centre of the four rows' pins, and each partition's pin gets a buffer and a
# net of its own there, so that repair does not chain the pins on one net. The top's own loads take the longer
# wires, since they have a full cycle.
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A gate joins the cone unless it is a register other than the synchroniser's, a port buffer or a west copy.
proc reset_cone_member {inst synchroniser} {
  set name [$inst getName]
  if {[string match *_west $name] || ([is_register $inst] && ![string match $synchroniser.* $name])} {
    return 0
  }
  if {[string match BUF* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

proc place_core_reset {synchroniser rows partitions buffer_master} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach name $rows {
    lassign [pin_centre [[$block findInst $name] findITerm rst_n]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $rows]}]
  set centre_y [expr {$sum_y / [llength $rows]}]
  set net [[[$block findInst [lindex $rows 0]] findITerm rst_n] getNet]

  # Driving cone
  # Walked back from the reset's net through gates as far as the synchroniser's stages and their ties. Port
  # buffers stay at their pins, and clock pins are not followed.
  set cone {}
  set stages {}
  set frontier {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend frontier [$iterm getInst]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      if {$inst in $cone} {
        continue
      }
      lappend cone $inst
      if {[string match $synchroniser.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend stages $inst
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL" || [$input getSigType] ne "SIGNAL"
            || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        foreach source [$input getITerms] {
          if {[$source isOutputSignal] && [reset_cone_member [$source getInst] $synchroniser]} {
            lappend next [$source getInst]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $stages] != 2} {
    error "place_core_reset: found [llength $stages] stages of $synchroniser behind [$net getName]\
      ([join [lmap inst $cone {$inst getName}] {, }])"
  }

  set offset 0
  foreach inst $cone {
    $inst setLocation [expr {$centre_x + 270 * ($offset % 8)}] [expr {$centre_y + 270 * ($offset / 8)}]
    $inst setPlacementStatus PLACED
    incr offset
  }

  # Partition feeds
  set master [[ord::get_db] findMaster $buffer_master]
  foreach name [concat $rows $partitions] {
    set pin [[$block findInst $name] findITerm rst_n]
    set buffer [odb::dbInst_create $block $master reset_feed_$name]
    set feed [odb::dbNet_create $block reset_feed_${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    $pin disconnect
    $pin connect $feed
    $buffer setLocation [expr {$centre_x - 1080}] [expr {$centre_y + 270 * $offset}]
    $buffer setPlacementStatus PLACED
    incr offset
  }
  puts "place_core_reset: [llength $cone] cells at ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]) um\
    ([join [lmap inst $cone {$inst getName}] {, }]), feeds for [llength [concat $rows $partitions]] partitions"
}

remove_placement_buffers
pull_west_logic 12 160
place_decision_enables {ready_reg enable_reg} 3 4
west_fanout_trees 48 60
place_core_reset u_core_reset {u_row0 u_row1 u_row2 u_row3} {u_cache} BUFx16f_ASAP7_75t_SL
