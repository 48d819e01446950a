set corner $::env(CLOCK_CORNER)
set runs $::env(CLOCK_RUNS)
set report [open $::env(CLOCK_REPORT) w]
set insertion_limit 590.0
set skew_limit 100.0
set partitions {sketch_row flow_cache}

# DESIGN
# Every level's final netlist is linked into one flat design, and each partition copy gets its own level's
# parasitics under its instance path.
source flow/lib/kit.tcl
foreach lib [concat [kit_cell_libs $corner] [list $sram_lib]] {
  read_liberty $lib
}
foreach level [concat $partitions hhm_top] {
  read_verilog $runs/$level/layout/final.v
}
link_design hhm_top
read_spef $runs/hhm_top/parasitics/$corner.spef
foreach level $partitions {
  foreach inst [get_cells -filter "ref_name == $level"] {
    read_spef -path [get_full_name $inst] $runs/$level/parasitics/$corner.spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/hhm_top_func.sdc
# The partitions' own SDCs carry the derate of the SRAM's typical-only view, which the top's SDC does not.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]

# SINKS
# Every register clock pin and both SRAM clock pins, in the top and in every partition copy. Clock gate
# pins are part of the tree, not sinks.
set sinks [all_registers -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {rclk wclk}} {
    lappend sinks $pin
  }
}
set sinks [lsort -unique $sinks]

# INSERTION
# Insertion counts from the clk pin. The SDC's driver on clk stays, as in sign-off's timing, and OpenSTA
# counts its delay into the first net, so the figure is about 25 ps pessimistic. Every sink takes the rising
# edge, so a sink behind an inverter shows half a period late.
set source [get_property [sta::find_pin clk] arrival_max_rise]
set arrivals {}
set unclocked {}
set other_clock 0
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"core_clk" ni $clocks} {
    if {[llength $clocks]} {
      incr other_clock
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals [list [expr {$arrival - $source}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]

# RESULTS
set copies [lmap inst [get_cells -filter "ref_name == sketch_row || ref_name == flow_cache"] {get_full_name $inst}]
proc level_of {pin} {
  global copies
  set top [lindex [split $pin /] 0]
  return [expr {$top in $copies ? $top : "top"}]
}

puts $report "corner $corner"
puts $report "source $source"
puts $report "sinks [llength $arrivals] other_clock $other_clock unclocked [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] {
  puts $report "unclocked $pin"
}
if {[llength $arrivals]} {
  set latest [lindex $arrivals end]
  set earliest [lindex $arrivals 0]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts $report [format "insertion %.1f %.1f %s" $insertion $insertion_limit [lindex $latest 1]]
  puts $report [format "skew %.1f %.1f %s %s" $skew $skew_limit [lindex $earliest 1] [lindex $latest 1]]

  # Spread of each level, to show where the skew comes from
  set spans [dict create]
  foreach entry $arrivals {
    lassign $entry time pin
    set name [level_of $pin]
    if {![dict exists $spans $name]} {
      dict set spans $name [list $time $time 0]
    }
    lassign [dict get $spans $name] low high count
    dict set spans $name [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count]]
  }
  dict for {name span} $spans {
    puts $report [format "level %s %.1f %.1f %d" $name {*}$span]
  }
  foreach entry [lrange $arrivals end-9 end] {
    puts $report [format "late %.1f %s" {*}$entry]
  }
  foreach entry [lrange $arrivals 0 4] {
    puts $report [format "early %.1f %s" {*}$entry]
  }
}
puts $report "end"
close $report
