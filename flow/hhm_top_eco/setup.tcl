source flow/hhm_top/setup.tcl

# AGING ECO
# The ECO top starts from the signed-off top and keeps its netlist, placement and clock tree. All four rows
# take the ECO row's abstract and timing views, and the cache keeps its own. Only the paths through the rows'
# pins see new timing, so the repair is held to those.
set eco_start build/hhm_top/final.odb
set block_folders {sketch_row build/sketch_row_eco}
set eco_repair_blocks {sketch_row}
# The signed-off top's wires and buffers stand, so its pin buffers and split wires are not done again.
unset -nocomplain eco_block_input_slew eco_block_input_buffer eco_slow_net_buffer eco_routed_split_length
