set design flow_cache
set block_masters {}

# SYNTHESIS
set synth_period 943
set synth_blackboxes {}
set synth_gate_min_flops 8

# FLOORPLAN
set core_utilization 0.54
set core_aspect 0.8              ;# the cache then fills the top's east column between two channels
set sram_channel 10.8          ;# pin channel between the banks of a facing pair
set middle_band 10.8           ;# least height between the strips
set macro_halo_x 1.08
set macro_halo_y 0.54

# PLACEMENT
set place_density 0.45

# CHECKS
set macro_orientations {fakeregfile_128x64 {R0 MY}}
