# THRESHOLD-VOLTAGE SWAP AFTER THE ECO ROUTE
# The flow's timing adds the flat input gap (flat_input_gap in the setup), and in the run of ed1fa2f flat
# timing still read 3.6 ps less than the top's final stage on the paths from desc_valid to the op_key
# registers (-0.4 ps flat at SS, +3.2 ps in the flow). The swap repairs setup to this margin.
set eco_vt_setup_margin 10        ;# ps
