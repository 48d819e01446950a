# OUTLINE
size_core --cells $build/cells.json --row build/sketch_row/size.json --cache build/flow_cache/size.json \
  --channel $channel_width --logic-density $logic_density
init_outline

# PARTITIONS
# The rows form a 2 x 2 array in the west, the first two north of the middle channel and the other two south
# of it as MX copies, so that every row's op_ edge faces the channel. The cache takes the north-east corner
# under the north channel, and the top's own logic the south-east.
set rows [find_macros sketch_row]
set cache [lindex [find_macros flow_cache] 0]
set north [expr {2 * $channel + $row_height}]
set east [expr {2 * $channel + $row_width}]
foreach row $rows x [list $channel $east $channel $east] y [list $north $north $channel $channel] \
    orientation {R0 R0 MX MX} {
  place_macro -macro_name [$row getName] -location [list $x $y] -orientation $orientation
}
place_macro -macro_name [$cache getName] -orientation R0 \
  -location [list [expr {$east + $row_width + $cache_gap}] [expr {$die_height - $channel - $cache_height}]]

# CHANNELS
# The middle channel carries the op and lookup buses, and the north and south channels the count,
# configuration and epoch buses, so global placement keeps logic out of them and out of the gap between the
# rows. Repeaters may still be legalised there.
set array_east [expr {$east + $row_width}]
set channel_boxes [list \
  [list $channel [expr {$channel + $row_height}] $array_east $north] \
  [list [expr {$channel + $row_width}] $channel $east [expr {$north + $row_height}]] \
  [list $channel $core_margin $array_east $channel] \
  [list $channel [expr {$north + $row_height}] $array_east [expr {$die_height - $core_margin}]]]
foreach box $channel_boxes {
  create_blockage -region $box -soft
}

# The span of a die edge over a partition's scan pins, 10 um wider on each side.
proc scan_pin_span {inst_name edge} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_(in|out)} [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      lappend xs [ord::dbu_to_microns $x]
    }
  }
  if {[llength $xs] == 0} {
    error "$inst_name has no scan pins"
  }
  set from [expr {max(0.0, [tcl::mathfunc::min {*}$xs] - 10.0)}]
  set to [expr {[tcl::mathfunc::max {*}$xs] + 10.0}]
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}

# PINS
# The descriptor comes in along the whole west edge, in bit order on M4 and M6, to the input registers in
# the west channel. Mirror requests leave east beside the top's own logic, and APB, scan, clocks and resets
# enter from the south, clocks and resets in the middle.
set logic_top [expr {($die_height - $channel - $cache_height) / $die_height}]
set east_start [expr {1.0 - $east_width / $die_width}]
# desc_valid stands in the middle of the bus, because it selects every bit of the input register.
set descriptor [lsort -dictionary [port_names {desc_data*}]]
set half [expr {[llength $descriptor] / 2}]
place_bus_pins [concat [lrange $descriptor 0 $half-1] [port_names desc_valid] [lrange $descriptor $half end]] \
  left 0.05 0.95 {M4 M6}
set_io_pin_constraint -pin_names [port_names {mir_*}] -region [edge_span right 0.05 [expr {$logic_top - 0.05}]]
set_io_pin_constraint -pin_names [port_names {clk pclk rst_n presetn}] -region [edge_span bottom 0.47 0.53]
set_io_pin_constraint -pin_names [port_names {apb_*}] -region [edge_span bottom $east_start 0.98]
# Each partition's scan ports stand on the die edge beside its own scan pins: the north rows' on the north
# edge, the south rows' and the cache's on the south edge. In the function mode they are timed against the
# port budget, so a chain that crossed the die to reach its port would miss it. The top's own chains, scan_en
# and test_mode stay on the south edge east of the clocks.
foreach {ports edge inst} {{scan_in[0] scan_in[1] scan_out[0] scan_out[1]} top u_row0
    {scan_in[2] scan_in[3] scan_out[2] scan_out[3]} top u_row1
    {scan_in[4] scan_in[5] scan_out[4] scan_out[5]} bottom u_row2
    {scan_in[6] scan_in[7] scan_out[6] scan_out[7]} bottom u_row3
    {scan_in[8] scan_in[9] scan_out[8] scan_out[9]} bottom u_cache} {
  set_io_pin_constraint -pin_names $ports -region [scan_pin_span $inst $edge]
}
set_io_pin_constraint -pin_names [port_names {scan_in[10] scan_in[11] scan_out[10] scan_out[11] scan_en test_mode}] \
  -region [edge_span bottom 0.55 $east_start]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.144

# TAPS
insert_taps $macro_halo_x $macro_halo_y

# WEST DECISION FLOPS
# desc_valid decides in cycle 0, with the query request, whether the key register takes the pins or the query key,
# and the op flags and the query's busy and timeout flags follow the same decision. These flops are fixed at the
# west end of the middle channel beside the desc_valid pin, and the place stage pulls the logic that feeds only
# them and the key register beside them.
set mouth_y [expr {$channel + $row_height + $channel / 2}]
set decision_flops {query_request_reg query_busy_reg query_timeout_reg op_valid_reg op_query_reg}
foreach flop $decision_flops offset {-2 -1 0 1 2} {
  place_in_row $flop [expr {$core_margin + 1.08}] [expr {$mouth_y + $offset * 0.54}]
}

# GRID
# Rails and M5/M6 straps serve the top's own cells. M7 straps cross the whole die and take the partitions'
# M6 supply pins, and M8 and M9 carry the supply from the M9 straps, where the chip grid joins the block.
# Cuts between M6 and M7 and between M8 and M9 get a wider pitch, because pdngen's default arrays break the
# via spacing rules there.
# M8 and M9 stand at 10.8 um, which takes the partitions' share to a quarter; they carry no signal. M7 stays at
# 10.8 um: it is the top's only layer over the partitions, and at 5.4 um the buses went round the partitions in the
# channels and missed setup by 181 ps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -macro -cells {sketch_row flow_cache} -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen
