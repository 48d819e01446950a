# WEST INPUT LOGIC
# Global placement leaves the cycle-0 logic between desc_valid and the west registers (the key register's
# multiplexer, the query insert decision, the op flags) in the south-east with the rest of the top's logic.
# After global placement and before the chains are stitched, the input register and the query key's read word
# go to the west end of the middle channel, and the combinational cells that feed them follow. A cell that also
# feeds the south-east is copied, and the copy takes the west loads, so that no path crosses the die twice. The
# copies are few simple gates and buffers (desc_valid's buffer and the taken gate).

proc west_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(op_key|op_length|op_epoch|u_descriptor_input\.tail|query_read_word)\\\[[0-9]+\\\]_reg$} $name]
        || $name in {op_valid_reg op_query_reg query_request_reg query_busy_reg query_timeout_reg}} {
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

  # Registers: three columns in the west channel, centred on the middle channel.
  set west [dict create]
  set index 0
  foreach register [west_registers] {
    if {[$register getPlacementStatus] ni {FIRM LOCKED}} {
      set column [expr {$index % 3}]
      set step [expr {$index / 3 - 62}]
      $register setLocation [ord::microns_to_dbu [expr {7.0 + 1.5 * $column}]] [expr {$mouth_y + $step * 270}]
      incr index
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
  global_connect
  puts "west input logic: [llength [west_registers]] registers, $moved cells moved, $copies of them copies"
}

pull_west_logic 12 160
