set design hhm_top
set block_masters {sketch_row flow_cache}

# PORT BUDGETS
# The SDC's input budgets count from the mean clock arrival of all the block's registers. The top's flow sees
# only its own, whose mean in the flat timing of the run of 8bc8b79 was 396.3 ps at SS against 430.6 ps over
# all 14,802 sinks. The top's reference register arrived there 33.2 ps before the flat one, so the inputs
# from desc_valid to the op_key registers missed flat setup by 4.3 ps while the top alone had them about
# 29 ps to spare. The flow adds the gap to the functional inputs' budgets.
set flat_input_gap 35             ;# ps

# SYNTHESIS
set synth_period 943
set synth_blackboxes {sketch_row flow_cache}
set synth_gate_min_flops 8

# FLOORPLAN
set channel_width 12.0         ;# die edge to block and block to block
set logic_density 0.5          ;# least room for the top's own cells south-east
set macro_halo_x 1.08
set macro_halo_y 1.08

# PLACEMENT
set place_density 0.6
set channel_buffer_rows 32       ;# rows of the middle channel that the op bus buffers spread over
set cache_pin_buffer BUFx4f_ASAP7_75t_R ;# one for each cache pin on the west edge north of the channel

# CHECKS
set macro_orientations {sketch_row {R0 MX} flow_cache R0}

# CLOCK TREE AND ROUTING
set cts_clock_ports {clk pclk}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_cluster_size 10
set cts_cluster_diameter 15       ;# um
set cts_gate_sinks 16             ;# registers behind one clock gate
set cts_gate_cell ICGx8DC_ASAP7_75t_L
# Placement spreads the session table's entry registers: behind one gate they spanned up to 143 um
# (half-perimeter), and sign-off's clocks check read 106.8 ps of slew at TT (at most 60) on 53 register clock
# pins, all but one behind such gates, and that one behind a level buffer of the APB clock.
set cts_sink_span 50              ;# um, half-perimeter of the registers behind one gate or level buffer
set cts_late_gates {}
set cts_balance_step 25.0         ;# ps, about one BUFx12 at SS
# The core reset's synchroniser stands in the middle channel beside the rows' reset pins, and the tree builder
# gave its two registers a short branch of their own: flat timing clocked them at 160.0 ps at SS, and every
# other sink at 360.5 to 479.6 ps.
# With the synchroniser mended, flat timing of the run of 8bc8b79 clocked the top's registers at 351.9 to
# 427.7 ps at SS (median 400.4 ps) and the partitions' at up to 489.3 ps: the flat skew of 137.4 ps came from
# the top's early tail, 487 registers below 375 ps, mostly statistics and query counters. A limit of 25 ps
# brings that tail up to about one buffer's delay below the median.
set cts_early_limit 25.0          ;# ps before the median arrival of a clock's registers
set cts_hold_margin 15            ;# ps, for the gap between placement and extracted parasitics
set setup_margin 20               ;# ps, in every setup repair after the tree, for the same gap
set repair_slew_margin 20         ;# %, below the slew and capacitance limits
set cts_enable_margin 10          ;# %, the same for the test-enable repair before the tree
set signal_layers M2-M7
set clock_layers M5-M7
set route_guard_layer M8          ;# global route only: keeps M7 open over the partitions, see the groute stage
set routing_adjustment 0.25       ;# share of each layer's tracks held back from global route
# The middle channel is at full use in the horizontal direction. On the cache of faabb4e, the first global route
# with 0.25 on every layer left 28 of overflow after three extra iterations, all horizontal, in the gcell row at
# y 107.73 to 108.3 um along the channel (capacity 20, usage 21), and with 100 allowed the router slowed to two
# minutes an iteration past the 45th without clearing it. With 0.2 on the horizontal layers, three iterations
# left none.
set routing_layer_adjustments {M2 0.2 M4 0.2 M6 0.2}
# The top lost 32 ps of hold at FF between global route (+10.1 ps) and the extracted final (-21.8 ps), on the
# scan inputs into the partitions. A 40 ps margin here met 4,145 endpoints and ran out of buffers (RSZ-0060
# at 6,305), so the margin stays at 10 ps and the ECO stage repairs hold on the extracted parasitics.
set groute_hold_margin 10         ;# ps
set route_iterations 64

# ECO ON THE ROUTED DATABASE
set eco_slew_margin 10            ;# %, below the slew and capacitance limits, on extracted parasitics
set eco_hold_margin 10            ;# ps
set eco_setup_margin 0            ;# ps
# The partitions' views hold for inputs driven like their SDC's driving cell; the top drove 44 block input
# pins slower than 200 ps (269 ps at most) and the flat timing found one of them 71 ps later than the view.
set eco_block_input_slew 200      ;# ps
set eco_block_input_buffer BUFx4f_ASAP7_75t_R
# Two wire buffers' nets in the middle channel stayed over 320 ps on extracted parasitics after the repair.
set eco_slow_net_buffer BUFx12f_ASAP7_75t_R
set eco_routed_split_length 60      ;# um, input pins still over their slew limit after the repair
# Each threshold voltage has its own implant layer, so each needs its own fillers.
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
