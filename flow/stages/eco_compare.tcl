source flow/lib/common.tcl

# ECO ON THE SIGNED-OFF DATABASE: CHANGED ENDPOINTS
# Register inputs, macro inputs and output ports whose function differs between the base and the new
# synthesised netlist, by simulation and by ABC's proof.
set cones [list $::env(PYTHON) flow/scripts/eco_cones.py]
foreach lib [concat [kit_cell_libs SS] [list $sram_lib]] {
  lappend cones --liberty $lib
}
puts [exec {*}$cones compare --gold $build/synth.v --revised $eco_base_netlist --hold scan_en=0 --hold test_mode=0 \
  --skip-port scan_out* --alias {_part[0-9]+} --proof-seconds $eco_proof_seconds \
  --report $reports/eco_endpoints.txt.partial 2>@1]
file rename -force $reports/eco_endpoints.txt.partial $reports/eco_endpoints.txt
