set out [open $::env(TARGETS_DUMP) w]

proc box {rect} {
  return "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

# DESIGN
# A netlist is linked against the kit's LEFs, so that its cells have the same sizes as in the databases.
if {[info exists ::env(TARGETS_NETLIST)]} {
  source flow/lib/kit.tcl
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  read_lef $sram_lef
  read_verilog $::env(TARGETS_NETLIST)
  link_design $::env(TARGETS_LEVEL)
} else {
  read_db $::env(TARGETS_DB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# OUTLINE
puts $out "units [$block getDefUnits]"
if {![info exists ::env(TARGETS_NETLIST)]} {
  puts $out "die [box [$block getDieArea]]"
  puts $out "core [box [$block getCoreArea]]"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "layer [$layer getName] [$layer getRoutingLevel]"
  }
}

# MASTERS AND INSTANCES
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    puts $out "master [$master getName] [$master getType] [$master getWidth] [$master getHeight] $signals"
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  if {[$master isBlock] && ![info exists ::env(TARGETS_NETLIST)]} {
    puts $out "block [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
  }
}
dict for {name number} $counts {
  puts $out "count $name $number"
}

# SIGNAL WIRING
# Every segment and via of every signal and clock net is decoded, so a single stray jumper shows.
if {[info exists ::env(TARGETS_WIRES)] && $::env(TARGETS_WIRES)} {
  set decoder [odb::dbWireDecoder]
  set length [dict create]
  set nets [dict create]
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    set name [$net getName]
    set layers [dict create]
    set last {}
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        dict set layers [[$via getBottomLayer] getName] 1
        dict set layers [[$via getTopLayer] getName] 1
        if {[llength $last] == 3} {
          set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
        }
        continue
      }
      set layer [$decoder getLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set layer_name [$layer getName]
      dict set layers $layer_name 1
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] == 3 && [lindex $last 0] eq $layer_name} {
          set step [expr {abs([lindex $point 0] - [lindex $last 1]) + abs([lindex $point 1] - [lindex $last 2])}]
          dict incr length $layer_name $step
        }
        set last [list $layer_name {*}$point]
      } else {
        set last {}
      }
    }
    foreach layer_name [dict keys $layers] {
      if {![dict exists $nets $layer_name]} {
        dict set nets $layer_name [list 0 $name]
      }
      dict set nets $layer_name [list [expr {[lindex [dict get $nets $layer_name] 0] + 1}] \
        [lindex [dict get $nets $layer_name] 1]]
    }
  }
  dict for {layer_name entry} $nets {
    set total [expr {[dict exists $length $layer_name] ? [dict get $length $layer_name] : 0}]
    puts $out "wire $layer_name [lindex $entry 0] $total [lindex $entry 1]"
  }
  puts $out "wired $wired"
}

puts $out "end"
close $out
