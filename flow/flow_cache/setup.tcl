set design flow_cache
set block_masters {}

# SYNTHESIS
set synth_period 943
set synth_blackboxes {}
set synth_gate_min_flops 8

# FLOORPLAN
set core_utilization 0.54        ;# sized the outline at RTL freeze
set core_aspect 0.8              ;# the cache then fills the top's east column between two channels
# The outline frozen at RTL freeze (die 91.476 x 114.48 um, the die-area goal of the locked limits).
set frozen_core {87.156 110.16}
set max_utilization 0.58
set sram_channel 10.8          ;# pin channel between the banks of a facing pair
set middle_band 10.8           ;# least height between the strips
set macro_halo_x 1.08
set macro_halo_y 0.54

# PLACEMENT
set place_density 0.45
# Electrical repair splits wider nets. A flow_cache select net of 53 loads behind one BUFx10 reached 340 ps of
# slew at sign-off, with 20% margin on the estimate.
set max_fanout 32

# CHECKS
set macro_orientations {fakeregfile_128x64 {R0 MY}}

# CLOCK TREE AND ROUTING
set cts_clock_ports {clk}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_cluster_size 10
set cts_cluster_diameter 15       ;# um
set cts_gate_sinks 16             ;# registers behind one clock gate
set cts_gate_cell ICGx8DC_ASAP7_75t_L
# Placement leaves a gate of nine stash registers beside its enable logic, up to 34 um from its registers'
# centre, which spread over up to 42 um (half-perimeter). Left there, the gate of entry 6's index1 bits drove
# registers 43.7 um away over its own wire, and sign-off's clocks check read 67.5 ps of slew at TT (at most 60).
# A gate moved to the centre of twelve registers spread over 59 um read 96.4 ps. So every gate's registers are
# split into groups of at most 25 um, and each gate or copy stands at its group's centre.
set cts_sink_span 25              ;# um, half-perimeter of the registers behind one gate or level buffer
set cts_gate_reach 10             ;# um, from a gate to its registers' centre
set cts_late_gates {}
set cts_hold_margin 15            ;# ps, for the gap between placement and extracted parasitics
set setup_margin 20               ;# ps, in every setup repair after the tree, for the same gap
set repair_slew_margin 20         ;# %, below the slew and capacitance limits
set cts_enable_margin 20          ;# %, the same for the test-enable repair before the tree
set signal_layers M2-M6
set clock_layers M5-M6
set routing_adjustment 0.25       ;# share of each layer's tracks held back from global route
set groute_hold_margin 10         ;# ps
set route_iterations 64

# ECO ON THE ROUTED DATABASE
set eco_slew_margin 10            ;# %, below the slew and capacitance limits, on extracted parasitics
set eco_hold_margin 10            ;# ps
set eco_setup_margin 0            ;# ps
# Each threshold voltage has its own implant layer, so each needs its own fillers.
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
