source flow/sketch_row/clock.tcl
