Top placement
=============

``make place-hhm_top`` with the partitions read as abstracts (LEF of the placed block and one timing view per
corner, each written in a session of its own), 4 threads. Timing as for the partitions: SS, placement parasitics,
ideal clocks, 5% OCV, 30 ps uncertainty. The die is 453.6 x 226.8 um (2:1), sized from the partitions' outlines
and 12 um channels. ``hhm_top_place.png`` beside this record shows the 2 x 2 array of rows in the west (the
southern pair mirrored), the cache in the north-east corner and the top's own logic in the south-east.

First valid run
---------------

An earlier run reported -81 ps, but the partitions' timing views then had escaped bus-pin names that did not match
their LEF (``ORD-2001 ... lk_key\[90\] missing from liberty cell``), so no path into a partition was timed. With
the views fixed, the top on RTL ``c38b56d`` missed by 231 ps in three groups (own analysis script on
``build/hhm_top/place.odb``, endpoints grouped by bus)::

   32  -231.0 cfg_addr[*]_reg/QN -> u_register_file.local_read[*]_reg/D
    3  -226.4 cfg_addr[*]_reg/QN -> u_row0/cfg_addr[*]
  294  -214.8 desc_valid -> op_key[*]_reg/D

One register was both the register file's decode address and the rows' ``cfg_addr``, so the placer stretched it
between the south-east and the rows' outer edges. The rows decoded ``cfg_addr`` before any register. And the late
``desc_valid`` (425 ps budget) selected the query key into all 296 key registers through a buffer tree that ran
along the west edge.

Fixes in ``c648ae2``: a separate ``cfg_addr`` register loaded only for key accesses, the configuration bus
registered inside each row, and the key register loading the pins in every cycle with the query key joining after
it in cycle 1, where the partition pins had 350 ps of slack.

Second run
----------

On ``2b6a6e0`` the placer pulled the new cycle-1 multiplexer and the query key registers toward the top's own logic
in the south-east, so the op and lookup buses ran across the die twice::

  245  -827.0 op_query_reg/QN -> u_row0/op_key[*]
  291  -582.5 op_query_reg/QN -> u_cache/lk_key[*]
   31  -628.4 session_index[*]_reg/QN -> u_register_file.local_read[*]_reg/D

The fix is physical: the input register, the query key beside it, the op flags and the multiplexer belong in the
west channel, as the die plan intends. Holding the whole multiplexer there with a placement region made global
placement diverge (``GPL-0304``, ``GPL-0305``, ``GPL-0307``).

Third run
---------

On ``0290f50`` the flow fixes ``op_query_reg`` and ``op_valid_reg`` at the west end of the middle channel, which
brings the top to -404.7 ps (TNS -175.9 ns)::

   slow   setup wns   -404.7 ps  tns  -175899.7 ps  hold wns      2.0 ps
   fast   setup wns   -200.7 ps  tns   -10962.3 ps  hold wns     -7.6 ps

The worst path is still the cycle-1 multiplexer (``op_query_reg`` through AND2 and AOI21 and nine buffers to
``u_row0/op_key[57]``): the placer leaves the last gate of each multiplexer beside the top's own logic, 435 um
from the rows' pins. The next step is in the RTL: register the op bus again after the multiplexer, with a select
that does not wait for ``desc_valid`` (a registered copy of ``enable && ready`` inside the input unit, so that the
select gate sits at the pin), so that the 296 flops can be placed at the mouth of the middle channel. The register
file's read word should likewise be registered where the data is held.

Open
----

The top does not meet the placed-timing goal (WNS no worse than -47 ps). Routing, the clock tree and hold repair
are not run. Channel congestion (review findings 6 and 7) needs global routing and is not measured yet.

Fourth run
----------

The top's nets into the partitions carried no transition limit, because the partitions' views have none on their
pins, so ``repair_design`` left 400 um channel nets unrepeated (1.4 ns of slew at ``u_row0/op_key[57]``). The SDC
now sets the kit's 320 ps on every net. Moving the key multiplexer ahead of the input register (the register then
drives the buses) removed the cycle-1 paths, but the decision logic of cycle 0 and the register file's read
multiplexers moved into the south-east instead. Each of these runs was read path by path, with the cell
locations::

   296  -571.0 desc_valid -> op_key[*]_reg/D                          (taken gate at x = 382 um)
    30  -520.3 session_index[*]_reg/QN -> response_data[*]_reg/D      (row key words via both outer channels)
    32  -431.9 query_read_index[*]_reg/QN -> query_read_word[*]_reg/D (west multiplexer, south-east flops)

Fixes in ``94447f0``:

* RTL: the query key read word and the session table each get an address copy of their own, the rows' key words
  are registered at the top before the group multiplexer (one more core cycle per access, still six APB wait
  states in the bench), and the query key takes the core reset one cycle late from a local register.
* Floorplan: the five cycle-0 decision flops (``query_request``, ``query_busy``, ``query_timeout``, ``op_valid``,
  ``op_query``) are fixed beside ``desc_valid``.
* Place stage (``flow/hhm_top/place.tcl``): before repair, the key register and the read word go to the west end
  of the middle channel, and every combinational cell in their fan-in follows them when all its loads are there.
  A small cell that also feeds the south-east is copied for its west loads (45 copies, mostly repair buffers,
  plus the ``taken`` gate and the reset multiplexer). Fixing single flops without the copies only moved the
  crossing elsewhere (-788 ps and -911 ps in two trials).

Result on the 453.6 x 226.8 um outline (own analysis script, every violating endpoint)::

   slow   setup wns     -4.5 ps  tns       -7.2 ps  hold wns      0.7 ps
   fast   setup wns    122.9 ps  tns        0.0 ps  hold wns     -6.9 ps
      4 -4.5 desc_valid -> op_key[*]_reg/D

The top meets the placement goal (-47 ps). ``hhm_top_place.png`` shows the input logic at the mouth of the middle
channel. This run read the partitions' abstracts of ``c648ae2`` (placed, not routed) and had no scan flops, and
the outline has since changed: channels snap down to 11.52 um and the cache, at an aspect of 0.8, stands in the
middle of the east column, so that no gap exceeds 12 um. Both are checked again on the routed partitions.
