# CLOCKS

# The tester drives both clocks in phase during shift, so the two are timed together and a chain may change
# domain through a lockup latch.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE

# Scan shift, with the reset synchronisers bypassed and the clock gates held open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both resets inactive while it shifts, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports {rst_n presetn}]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# The partitions' timing views carry no transition limit on their pins, so the kit's 320 ps is set on every net
# of the top, to have the long channel nets into the partitions repeated.
set_max_transition 320 [current_design]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# tester ports
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk pclk}] $apb_inputs]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB TO CORE

# While scan_en is 1 every scan flop loads its SI pin, so the functional paths from the APB registers to the D
# pins of the core registers load nothing in this mode. The chains' own changes of domain pass a lockup latch
# into an SI pin and stay timed. These paths keep the bound of the function mode.
set core_data_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock apb_clk] -to $core_data_pins
# The clocks run in phase here, but with D not loaded there is no hold check to make.
set_false_path -hold -from [all_registers -clock apb_clk] -to $core_data_pins
