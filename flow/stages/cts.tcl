source flow/lib/common.tcl
source flow/lib/route.tcl

read_views
load_stage place
read_constraints
set_wire_estimates
set_dont_use $kit_dont_use

# CLOCK GATES
# A level may bound the half-perimeter of the registers behind one gate or level buffer (cts_sink_span, um).
# A level may also move a gate that keeps all its registers to their centre when it stands further away than
# cts_gate_reach (um).
if {![info exists cts_sink_span]} {
  set cts_sink_span 0
}
if {![info exists cts_gate_reach]} {
  set cts_gate_reach 0
}
split_clock_gates $cts_gate_sinks $cts_sink_span $cts_gate_reach
resize_clock_gates $cts_gate_cell

# TEST ENABLES
# The SDC holds scan_en and test_mode at 0, and repair skips the constant nets behind them, although they
# reach every scan flop and clock gate. They are freed for one electrical repair, and the SDC is then read
# again. Each level sets the margin (cts_enable_margin): a sketch_row run with 20% ran out of hold buffers
# after the tree (RSZ-0060), and a flow_cache run with 20% met every slew limit at sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
with_dont_touch_lifted {
  repair_design -slew_margin $cts_enable_margin -cap_margin $cts_enable_margin
}
read_constraints
detailed_placement

# CLOCK TREE
# The tree is built on the clock ports' nets alone, so the gates drive their registers directly. Without
# insertion delays the gates and the registers are sinks of one tree, not of two trees balanced apart, and the
# registers on each leaf net then get a buffer of their own to match the gate delay of the gated ones.
set sram_clocks [macro_clock_pins $sram_master {rclk wclk}]
set block_clocks {}
foreach master $block_masters {
  lappend block_clocks {*}[macro_clock_pins $master {clk}]
}
disconnect_macro_clocks [concat $sram_clocks $block_clocks]
set root_nets [lmap port $cts_clock_ports {[[ord::get_db_block] findBTerm $port] getNet}]
if {[info exists clock_groups]} {
  set group_nets [split_clock_groups clk $clock_groups $cts_root_buffer]
  set root_nets [concat $group_nets [lrange $root_nets 1 end]]
}
clock_tree_synthesis -clk_nets [lmap net $root_nets {$net getName}] -root_buf $cts_root_buffer \
  -buf_list $cts_buffers -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -no_insertion_delay -repair_clock_nets
foreach net $root_nets {
  level_clock_sinks $net $cts_root_buffer $cts_sink_span
}
hang_macro_clocks $sram_clocks
foreach {pattern stages} $cts_late_gates {
  delay_clock_gates $pattern $cts_root_buffer $stages
}

# BLOCK CLOCK PINS
if {[llength $block_clocks] && [info exists clock_groups]} {
  feed_block_pins $block_clocks clk $cts_root_buffer
  balance_clock_branches $clock_groups $block_clocks $block_masters $cts_root_buffer $cts_balance_step \
    [expr {[info exists clock_group_offsets] ? $clock_group_offsets : {}}]
} elseif {[llength $block_clocks]} {
  feed_block_clocks $block_clocks clk $cts_root_buffer
  balance_block_clocks $block_clocks clk $block_masters $cts_root_buffer $cts_balance_step
}

# EARLY SINKS
# A level may bring registers that arrive more than cts_early_limit (ps) before their clock's median up to it.
if {[info exists cts_early_limit]} {
  delay_early_sinks $block_masters $cts_root_buffer $cts_balance_step $cts_early_limit
}

# TRUNK
# The trunk's wires take twice the spacing on the clock layers, at the layers' own width. ASAP7's M5 to M7 are
# rect-only and their width tables have no double width, so a wider trunk joins its vias and branches in
# shapes that are not rectangles: with double width, the top's 32 trunk nets routed alone left 213 Rect Only
# markers on M5 and 17 on M6, which no router iteration removed.
if {[info exists clock_trunk_layers]} {
  create_ndr -name clock_trunk -spacing "$clock_trunk_layers *2"
  foreach net [trunk_nets clk] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival at the registers, so the SDC is read again once the
# tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_stage_timing cts_built

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 20
detailed_placement
estimate_parasitics -placement

# CHECKS
check_placement -verbose
report_stage_timing cts
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_vt_split cts
report_design_area

save_stage cts
