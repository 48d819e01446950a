source flow/sketch_row/setup.tcl

# AGING ECO
# The ECO level shares the row's settings and starts from its signed-off database and netlist.
set eco_base sketch_row
set eco_start build/$eco_base/final.odb
set eco_base_netlist build/$eco_base/synth.v
set eco_spares {spare_*}
# The spares are RVT gates of the smallest drive in a group east of the update unit. At a reach of 30 um they
# took 77 of the patch's gates and put the halved add 413 ps over the period, so only a spare next to its
# gate's place is taken.
set eco_spare_reach 10            ;# um, farthest spare that a new cell may take
set eco_proof_seconds 600         ;# ABC's share of the endpoint comparison
set eco_patch_setup_margin 30     ;# ps, in the sizing of the patch's own cells
# The detailed route of the nets that the repair changed took 9.5 ps from its estimate on the first cut-point
# patch, so the start cells' threshold swaps aim above zero.
set eco_setup_margin 10           ;# ps
# The registers are SDFHx1 and can't grow. A net of the row that the patch would load more than four times
# (nine on the output of target[10], which then took 146 ps from its clock) feeds the patch through a buffer.
set eco_input_buffer BUFx2_ASAP7_75t_L
set eco_input_loads 4

# The count select of the update unit, where the function changes. Where synthesis merged a bit of the select
# into its loads, the bit is cut at the write data and at the input of the count output register instead.
# The forwarding into the operand registers repeats the select in its own gates, so those register inputs
# (found by name) are cut too where they do not already follow the new count.
set eco_cut_spec flow/sketch_row_eco/cut.sv
set eco_cut_unit u_update.
set eco_cut_words {count update_data count_d target_d=target other_d=other}
set eco_cut_select {AO21x2_ASAP7_75t_L OA21x2_ASAP7_75t_L}   ;# new = old & one | zero, for either polarity
