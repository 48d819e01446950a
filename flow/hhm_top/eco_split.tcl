# SPLIT OF SLOW WIRES AFTER THE ECO ROUTE
# Sign-off's slew limit is 320 ps; the stage splits the wires of pins over 310 ps, since the ECO top takes this
# top's wires and gives the rows' pins its own timing views. On the top of 5e2b591 that took the two pins over
# the limit and pinbuf_9/A at 315.6 ps, and left every other pin (306.1 ps at most).
set eco_split_slew 310            ;# ps, at SS on the extracted parasitics
set eco_split_length 60           ;# um from the driving cell
set eco_split_buffer BUFx12f_ASAP7_75t_R
