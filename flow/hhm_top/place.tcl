# MIDDLE CHANNEL BUFFERS
# Electrical repair buffers each op bus bit along its Steiner tree, which runs on the rows' pin edges, so the
# buffers and the trunks between them stood in the channel's outer rows and global routing met 67 wires in
# gcells that hold 26. Each buffer that drives a row's op pin moves into a row of the channel chosen by its bit,
# so that the trunks spread over the channel's height and the pins are reached by short vertical stubs. A
# buffer that drives only such buffers takes the row of its first load. Repair puts the buffers on the tree,
# which can run across a row, where legalisation would push them into the nearest channel, so every buffer
# west of the cache is looked at wherever it stands.
proc spread_channel_buffers {rows} {
  global macro_halo_y
  set block [ord::get_db_block]
  set bottom [[[$block findInst u_row2] getBBox] yMax]
  set top [[[$block findInst u_row0] getBBox] yMin]
  set east [[[$block findInst u_cache] getBBox] xMin]
  set mouth [expr {[[[$block findInst u_row0] getBBox] xMin] + [ord::microns_to_dbu 0.5]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [ord::microns_to_dbu $macro_halo_y]
  set first [expr {$bottom + $halo + $row_height}]
  set usable [expr {($top - $halo - $row_height) - $first}]
  set step [expr {max($row_height, ($usable / $rows) / $row_height * $row_height)}]

  set op_pins [lsort -dictionary [lmap term [[[$block findInst u_row0] getMaster] getMTerms] {
    expr {[string match op_* [$term getName]] ? [$term getName] : [continue]}
  }]]
  set slot_of_pin [dict create]
  foreach pin $op_pins {
    dict set slot_of_pin $pin [expr {[dict size $slot_of_pin] % $rows}]
  }

  set slots [dict create]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x > $east} {
      continue
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match u_row* [[$iterm getInst] getName]] && [dict exists $slot_of_pin $name]} {
        dict set slots [$inst getName] [dict get $slot_of_pin $name]
        break
      }
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $buffers {
      if {[dict exists $slots [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $slots $load]} {
          dict set slots [$inst getName] [dict get $slots $load]
          break
        }
      }
    }
  }

  dict for {name slot} $slots {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {max($x, $mouth)}] [expr {$first + $slot * $step}]
  }

  # A bit whose chain starts beside its register in the west channel crossed the south-west row on the
  # direct line to its first channel buffer, where no horizontal track is free. That first buffer moves to the
  # channel's mouth, in its bit's row, so that the bit runs up the west channel and then along its own row.
  # Each row of the mouth takes its buffers side by side, east from the mouth.
  set moved 0
  set mouth_x [dict create]
  dict for {name slot} $slots {
    set buffer [$block findInst $name]
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        if {$x < $mouth} {
          set x [expr {[dict exists $mouth_x $slot] ? [dict get $mouth_x $slot] : $mouth}]
          $buffer setLocation $x [expr {$first + $slot * $step}]
          dict set mouth_x $slot [expr {$x + [[$buffer getMaster] getWidth]}]
          incr moved
        }
      }
    }
  }
  puts "middle channel: [dict size $slots] of [llength $buffers] buffers spread over $rows rows,\
    $moved first buffers at the mouth"
}
