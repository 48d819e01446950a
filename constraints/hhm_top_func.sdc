# CLOCKS

create_clock -name core_clk -period 943 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE

# Scan shift and test mode are off in function, which puts the reset synchronisers in circuit.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports {clk pclk}]]
set_load 4 [all_outputs]

# The partitions' timing views carry no transition limit on their pins, so the kit's 320 ps is set on every net
# of the top, to have the long channel nets into the partitions repeated.
set_max_transition 320 [current_design]

# Timing views are written with CLOCK_PORT_DRIVER=0, because write_timing_model adds the clock driver's delay
# to every arc of the view.
if {![info exists ::env(CLOCK_PORT_DRIVER)] || $::env(CLOCK_PORT_DRIVER)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk pclk}]
}

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# The block's budgets count from the mean clock arrival over all its registers, the partitions' as well. The
# top sees only its own registers, which the tree clocks earlier than the partitions' on average, so the top's
# flow adds that gap (flat_input_gap, in its setup) to the functional inputs' budgets. Sign-off and the flat
# timing read the budgets as they stand.
set flat_gap [expr {[info exists ::flat_input_gap] ? $::flat_input_gap : 0}]

# descriptor, west edge
set descriptor [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -max [expr {425 + $flat_gap}] $descriptor
set_input_delay {*}$core -min 0 $descriptor

# mirror, east edge
set mirror [get_ports {mir_valid mir_data*}]
set_output_delay {*}$core -max 515 $mirror
set_output_delay {*}$core -min 0 $mirror
set_input_delay {*}$core -max [expr {515 + $flat_gap}] [get_ports mir_credit]
set_input_delay {*}$core -min 0 [get_ports mir_credit]

# APB, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan and test
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max [expr {0.4 * 943}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.4 * 943}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS

# Both resets assert asynchronously and are released through two-flop synchronisers, so their paths to the
# synchronisers only need a bound of one core cycle.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal is not checked for the same reason.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB TO CORE

# The request reaches the core through a synchroniser, and address, data and direction stay still until the
# core acknowledges, so these paths only need a bound of one core cycle.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock apb_clk] -to [all_registers -clock core_clk]
# The clocks have no phase relation, so there is no hold check to make.
set_false_path -hold -from [all_registers -clock apb_clk] -to [all_registers -clock core_clk]

# CORE TO APB

# Acknowledge and core ready return through synchronisers, and read data and error stay still while the
# acknowledge is high, so these paths keep the same bound.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock apb_clk]
# The clocks have no phase relation, so there is no hold check to make.
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock apb_clk]
