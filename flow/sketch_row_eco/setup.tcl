source flow/sketch_row/setup.tcl

# AGING ECO
# The ECO level shares the row's settings and starts from its signed-off database and netlist.
set eco_base sketch_row
set eco_start build/$eco_base/final.odb
set eco_base_netlist build/$eco_base/synth.v
set eco_spares {spare_*}
set eco_spare_reach 30            ;# um, farthest spare that a new cell may take
set eco_proof_seconds 600         ;# ABC's share of the endpoint comparison
