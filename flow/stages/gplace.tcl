source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
load_stage floorplan
read_constraints
set_wire_estimates
set_dont_use $kit_dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs

# SCAN FLOPS
# The swap comes before global placement, so that the placer sees the scan flops' size, and after the floorplan,
# whose outline is sized from the synthesised netlist. The scan inputs stay tied until the chains are stitched.
scan_swap_flops

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SPARE CELLS
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
  place_spares

  # The spare flops become scan flops on the chains, so that a spare that the ECO takes is already scanned.
  scan_swap_flops
}

# LEVEL PLACEMENT STEPS
# They come before the chains are stitched, so that each chain is ordered by the final positions.
if {[file exists flow/$level/gplace.tcl]} {
  source flow/$level/gplace.tcl
}

# SCAN CHAINS
scan_stitch_chains
scan_buffer_enables
global_connect

save_stage gplace
