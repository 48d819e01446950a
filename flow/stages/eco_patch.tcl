source flow/lib/common.tcl
source flow/lib/route.tcl

# ECO ON THE SIGNED-OFF DATABASE: LOGIC PATCH
# A functional change is brought into the routed database of the level named by eco_base. The level's spec
# names the words where the function changes (the cut). Their nets are found in the database by simulation
# and proved, the spec's patch logic is mapped in front of their loads, spare gates first, and only the
# changed nets lose their wires. Every start cell keeps its place, and no cell is removed.
read_views
read_db $eco_start
set ::clock_tree_built 1
read_constraints
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Fillers go until the final stage, so that new cells find free sites.
remove_fillers

# START NETLIST
# The netlist tool reads names as the Verilog writer prints them, without the escapes of the database.
proc plain {name} {
  return [string map {\\ ""} $name]
}

write_verilog $build/eco_start.v
set cones [list $::env(PYTHON) flow/scripts/eco_cones.py]
foreach lib [concat [kit_cell_libs SS] [list $sram_lib]] {
  lappend cones --liberty $lib
}
lappend cones --hold scan_en=0 --hold test_mode=0 --skip-port scan_out* --alias {_part[0-9]+} \
  --tie-low $kit_tie_low --tie-high $kit_tie_high
set file [open $build/eco_places.txt w]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    puts $file "[plain [$inst getName]] [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2}]\
      [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
close $file

set dont_use [concat $kit_dont_use {*_ASAP7_75t_SL}]
puts [exec {*}$cones patch --gold $build/synth.v --start $build/eco_start.v --changed $reports/eco_endpoints.txt \
  --places $build/eco_places.txt {*}[concat {*}[lmap pattern $eco_spares {list --spare $pattern}]] \
  --reach [ord::microns_to_dbu $eco_spare_reach] --spec $eco_cut_spec --unit $eco_cut_unit \
  {*}[concat {*}[lmap word $eco_cut_words {list --word $word}]] \
  {*}[concat {*}[lmap master $eco_cut_select {list --select $master}]] \
  {*}[concat {*}[lmap pattern $dont_use {list --dont-use $pattern}]] --period $synth_period \
  --abc-script $::env(FLOW_HOME)/scripts/abc_speed.script --abc-constr $build/abc.constr \
  --extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v --input-buffer $eco_input_buffer \
  --input-loads $eco_input_loads --proof-seconds $eco_proof_seconds --out $build/eco_patch.tcl \
  --report $reports/eco_patch.txt 2>@1]

# NETS BEFORE THE PATCH
# A net's pins with each cell's master and place, to find the nets that the patch changed.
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

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# PATCH
# The patch file names cells and nets as the netlist tool does, and these procedures apply it.
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}
set new_cells {}
set new_names [dict create]
set spares_taken {}

proc eco_net {name} {
  global block net_by_name
  dict set net_by_name $name [odb::dbNet_create $block $name]
}

proc eco_cell {name master x y} {
  global block inst_by_name new_cells new_names
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict set new_names $name 1
  set box [$cell getBBox]
  $cell setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $cell setPlacementStatus PLACED
  dict set inst_by_name $name $cell
  lappend new_cells $cell
}

# A spare's inputs are tied on a dont_touch net, whose mark is lifted while they are taken off it.
proc eco_spare {name} {
  global inst_by_name spares_taken
  set spare [dict get $inst_by_name $name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
  lappend spares_taken $spare
}

proc eco_connect {inst_name pin net_name} {
  global inst_by_name net_by_name
  set iterm [[dict get $inst_by_name $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [dict get $net_by_name $net_name]
}

proc eco_move {inst_name pin net_name} {
  eco_connect $inst_name $pin $net_name
}

# The global router may end with overflow after ten rounds, and the detailed router settles what is left.
# Unbounded, it had not ended after 23 minutes on a development copy of the row, and on the rebuilt row it was
# still in its maze rounds on 2,248 changed nets after 7 minutes.
global_route -start_incremental -congestion_iterations 10 -allow_congestion
source $build/eco_patch.tcl
global_connect
puts "eco_patch: [llength $new_cells] cells added, [llength $spares_taken] spares taken"

# SIZING
# The patch is mapped without its loads, so its gates come out at the smallest drive, with fanouts up to nine.
# They are sized and given their threshold voltage here on placement estimates, with every start cell held.
set_wire_estimates
estimate_parasitics -placement
report_stage_timing patch_mapped
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_last_gasp -skip_buffer_removal \
  -sequence "sizeup,vt_swap"
foreach inst $held {
  $inst setDoNotTouch 0
}

# PLACEMENT
# Only the new cells move in legalisation. Every other cell is locked for it and gets its status back.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_stage_timing patch

# PROOF
# Endpoints outside the patch must hash as before, and the changed ones must equal the new netlist.
write_verilog $build/eco_patched.v
puts [exec {*}$cones verify --gold $build/synth.v --start $build/eco_start.v --revised $build/eco_patched.v \
  --changed $reports/eco_endpoints.txt --proof-seconds $eco_proof_seconds --report $reports/eco_proof.txt \
  2>@1]

# ROUTING
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco_patch: $changed nets to route again"
utl::teeStringBegin
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
set log [utl::teeStringEnd]
write_congestion_report $log $reports/eco_patch_congestion.txt
report_design_area

# CHANGES
set file [open $reports/eco_changes.txt w]
foreach inst [lsort [lmap inst $spares_taken {$inst getName}]] {
  puts $file "spare $inst"
}
foreach inst $new_cells {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
close $file

save_stage patch
