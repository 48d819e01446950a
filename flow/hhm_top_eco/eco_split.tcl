# The ECO top splits its slow wires as the top does.
source flow/hhm_top/eco_split.tcl
