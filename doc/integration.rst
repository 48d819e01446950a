Integration notes
=================

Batumi-HHM sits between the packet parser and the mirror engine of its 400 Gb/s port group. The parser drives the
descriptor bus on the west edge, the mirror engine takes mirror requests and returns credits on the east edge, and the
host reaches the registers over APB on the south edge. Clocks and resets enter in the middle of the south edge. Ports
and registers are specified in "Batumi-HHM interface".

Mirror engine
-------------

The mirror engine grants its buffer depth to the block by pulses on ``mir_credit``, one credit for each cycle in which
the signal is high, and returns one credit for every request it has finished with. ``mir_valid`` can be high in
consecutive cycles, and there is no other flow control. The block holds at most 255 credits, so the engine must never
have more than 255 requests outstanding.

The credit counts of the block and of the engine agree only if they start together. Therefore:

* The mirror engine must be reset with this block's core reset (``rst_n``). A core reset of the block alone drops the
  requests in flight and clears the block's credit count, and the engine must clear its count at the same time.
* The engine must hold ``mir_credit`` low until the third rising edge of ``clk`` after ``rst_n`` rises, and may
  pulse from the cycle that starts at that edge. The reset synchroniser has two stages, so counting starts at the
  second edge when ``rst_n`` meets the setup time of the first, and at the third when it does not. Pulses before
  counting starts are lost.
* Credits count at once, without waiting for the 128-cycle initialisation sweep, so the engine may grant its whole
  depth from that cycle on.
* A credit pulse is registered before it is counted. A pulse in cycle N serves a request decided in N + 1, which
  appears on ``mir_valid`` in N + 2.

Descriptor source
-----------------

The parser drives ``desc_valid`` and ``desc_data`` from a register next to the block's west edge. The block cannot
push back. Descriptors are ignored while ``CTRL.enable`` is 0 and during the 128-cycle initialisation sweep after a
core reset, so the parser need not know the block's state.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and released inside the block through two-stage
synchronisers. The clocks must run while a reset is asserted, because every flop behind the synchronisers has a
synchronous reset. The synchroniser holds the internal reset for at least two cycles after its pin rises, which the
rows need to clear their key registers. In ``test_mode`` the pins drive the resets directly, so the tester must then
hold ``rst_n`` low for at least two ``clk`` cycles. ``clk`` must also keep running during an APB reset and be at
least four times as fast as ``pclk``, because the APB slave waits for the core to drop its acknowledge before it starts
the next access.

The two resets are independent and may be released in either order:

* A core reset alone clears the whole core state, including every register, and starts the initialisation sweep.
  ``STATUS.ready`` rises 130 cycles after the reset is released. APB accesses end with ``pslverr`` until then, which
  lets the host poll any register until an access succeeds.
* An APB reset alone aborts the access in flight and leaves the core and the traffic untouched. A write that the APB
  slave has passed to the core domain takes effect.

After a core reset the host programs the block in this order:

#. Poll ``ID`` until the read ends without ``pslverr``.
#. Write the four row keys (``KEY``), the sessions (``SESSION``), ``THRESHOLD``, ``PROMO_SESSION`` and, if used,
   ``EPOCH_INTERVAL``.
#. Write 1 to ``EPOCH_CMD``. The new keys become active with the first op after the advance.
#. Set ``CTRL.enable``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - pin
     - SDC clock
     - period
     - notes
   * - ``clk``
     - ``core_clk``
     - 0.943 ns
     - 1.06 GHz, shared with the parser and the mirror engine
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - 100 MHz, asynchronous to ``core_clk``

Insertion from the ``clk`` pin to every flop and SRAM clock pin is at most 590 ps, with at most 100 ps of skew inside
the block. The skew is missed at SS: 113.1 ps in the run of ``9a7f868`` (77.9 ps at FF), an open item of the README.
The chip's clock tree balances the ``clk`` pin against the parser's and the mirror engine's registers with
the latency given in the block's Liberty view.

In the ``shift`` mode the tester drives both clocks at 10 ns and in phase, and holds ``rst_n`` and ``presetn`` high.
The two clocks are timed together there, and a chain that changes clock domain does so through a lock-up latch.

Scan
----

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``, with ``scan_en`` and ``test_mode``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - chains
     - flops
   * - 0, 1
     - ``u_row0``
   * - 2, 3
     - ``u_row1``
   * - 4, 5
     - ``u_row2``
   * - 6, 7
     - ``u_row3``
   * - 8, 9
     - ``u_cache``
   * - 10, 11
     - the top's own logic

Shift runs at 100 MHz in a separate mode. The chains use scan flops with an inverting output, so the data seen at
``scan_out`` is inverted once for every cell passed. ``test_mode`` gives the reset pins direct control of the resets
and opens every clock gate. The two reset synchronisers are not on any chain.

Port budgets
------------

The external delays below are those that the block is signed off with. They are taken against the mean clock arrival
at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and a 4 fF load on each output. The chip
must deliver the data within them, measured from the chip's registers on a clock balanced with the block's. Every
minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - ports
     - edge
     - external delay
     - notes
   * - ``desc_valid``, ``desc_data``
     - west
     - 425 ps input
     - parser next to the block
   * - ``mir_valid``, ``mir_data``
     - east
     - 515 ps output
     - mirror engine across the die
   * - ``mir_credit``
     - east
     - 515 ps input
     - mirror engine across the die
   * - ``apb_*``
     - south
     - 5 ns input and output
     - on ``apb_clk``
   * - ``scan_*``, ``test_mode``
     - south
     - 40% of the period
     - 377 ps in ``func``, 4 ns in ``shift``

Partition port budgets
----------------------

The partitions are signed off alone, against port budgets that the top's schedule sets. Every path across a
partition edge runs in one cycle from a register on one side to a register on the other. The 30 ps setup
uncertainty is taken off the 943 ps period first, and the 913 ps left is split between the top and the partition:

* An input budget is the top's share, from the clock edge at its launching register to the partition's pin. The
  partition keeps the rest, 913 ps less the budget, for the path behind the pin.
* An output budget is the top's share, from the partition's pin to the setup of the top's capturing register. The
  partition keeps 913 ps less the budget for the path before the pin.

A partition needs about 100 ps behind an input pin (pin buffer, a short wire, setup and up to 30 ps of clock offset
from the mean) and about 240 ps before an output pin (82 ps of clock to output, up to 120 um of wire with one buffer,
and the offset). The top needs 82 ps of clock to output when it launches, about 0.67 ps/um of repeated wire at the SS
corner, and whatever else its path holds (loads, a detour, the test-mode multiplexer of the reset). Each budget gives
the top its need plus half of the time that neither side needs, rounded to the nearest 25 ps. The figures and the
rule come from "Batumi-HHM specification", section "Timing budgets", subsection "Partition ports". They are
estimates made before layout at the SS corner (0.63 V, 100 C), not measurements. The specification gives only the
top's total need. The tables split it into the clock to output and the wire at the two rates above, and the rest is
what remains of the total.

Hold is checked at the FF corner with 10 ps of uncertainty. Every minimum delay is 0, so neither side takes credit
for the other's delay, and each partition meets the hold checks at its pins with its own delay.

Each partition's functional constraints set the budgets with ``set_input_delay`` and ``set_output_delay``, relative
to the clock arrival at the partition's register nearest the mean arrival, which is the reference pin that the
sign-off command's ``at_mean_arrival`` picks (the ideal clock edge before the clock tree is built). Each partition's
sign-off configuration holds the constraints to the same figures: every maximum must be at least the budget and every
minimum at most 0.

All figures in the tables are in ps. The top's need is written as clock to output + wire + rest.

.. list-table:: ``sketch_row`` (``u_row0`` to ``u_row3``)
   :header-rows: 1
   :widths: 20 6 10 26 16 11 11

   * - ports
     - dir.
     - max / min
     - top path
     - top need
     - partition share / need
     - margin top / partition
   * - ``op_valid``, ``op_query``, ``op_key``, ``op_length``, ``op_epoch``
     - in
     - 600 / 0
     - west input register along the middle channel to its farthest load, the cache's west edge, 380 um, five
       loads
     - 82 + 255 + 33 = 370
     - 313 / 100
     - 230 / 213
   * - ``cnt_valid``, ``cnt_value``
     - out
     - 525 / 0
     - ``u_row0``'s outer edge to the minimum unit, 480 um with a 10% detour
     - 0 + 354 + 16 = 370
     - 388 / 240
     - 155 / 148
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``, ``ep_epoch``
     - in
     - 550 / 0
     - register file to the north edge of ``u_row0``, 520 um, four loads
     - 82 + 348 + 20 = 450
     - 363 / 250
     - 100 / 113
   * - ``cfg_rdata``, ``ep_swept``, ``ep_ready``
     - out
     - 525 / 0
     - the same 520 um back to the register file
     - 0 + 348 + 9 = 357
     - 388 / 240
     - 168 / 148
   * - ``rst_n``
     - in
     - 450 / 0
     - middle of the south edge to the farthest row, 330 um, test-mode multiplexer
     - 82 + 221 + 64 = 367
     - 463 / 350
     - 83 / 113
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 377 / 0
     - scan pins of the row's chains on the die edge beside the row
     - not derived
     - 536 / not derived
     -
   * - ``scan_out``
     - out
     - 377 / 0
     - the same pins
     - not derived
     - 536 / not derived
     -

.. list-table:: ``flow_cache`` (``u_cache``)
   :header-rows: 1
   :widths: 20 6 10 26 16 11 11

   * - ports
     - dir.
     - max / min
     - top path
     - top need
     - partition share / need
     - margin top / partition
   * - ``lk_valid``, ``lk_query``, ``lk_key``, ``lk_epoch``
     - in
     - 600 / 0
     - west input register along the middle channel to the cache's west edge, 380 um, five loads
     - 82 + 255 + 33 = 370
     - 313 / 100
     - 230 / 213
   * - ``hit_valid``, ``hit_found``, ``hit_current``, ``hit_session``, ``pr_drop``, ``ep_swept``, ``ep_ready``
     - out
     - 450 / 0
     - cache's south edge to the session table, 150 um
     - 0 + 101 + 54 = 155
     - 463 / 240
     - 295 / 223
   * - ``pr_valid``, ``pr_session``, ``ep_epoch``
     - in
     - 500 / 0
     - promotion and epoch registers to the cache, 150 um
     - 82 + 101 + 32 = 215
     - 413 / 100
     - 285 / 313
   * - ``rst_n``
     - in
     - 450 / 0
     - middle of the south edge to the cache, 220 um, test-mode multiplexer
     - 82 + 147 + 61 = 290
     - 463 / 350
     - 160 / 113
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 377 / 0
     - scan pins of chains 8 and 9 on the south edge
     - not derived
     - 536 / not derived
     -
   * - ``scan_out``
     - out
     - 377 / 0
     - the same pins
     - not derived
     - 536 / not derived
     -

Some budgets need a word more:

* The row registers ``cfg_valid``, ``cfg_addr`` and ``cfg_wdata`` at its pins before decoding them, so behind those
  pins it needs only that register's setup. The specification still counts 250 ps for the whole group, which
  ``ep_epoch`` shares, and the row's margin there is larger than the table shows.
* The reset pins are the tightest, because a partition needs a fan-out tree behind them. The row's rounding went
  to the partition (465 ps before rounding, 450 ps budgeted).
* Three of the cache's budgets are 25 ps away from what the rule gives: 450 ps for its outputs (the rule gives
  425 ps from 414 ps), 500 ps for its ``pr_`` and ``ep_epoch`` inputs (525 ps from 514 ps) and 450 ps for its reset
  (425 ps from 426.5 ps). The specification gives no reason. Both sides keep at least 113 ps of margin on these
  ports, and the constraints and sign-off use the specification's figures.
* The scan ports are budgeted at 40% of the period (377 ps) in the ``func`` mode, where ``scan_en`` and
  ``test_mode`` are held at 0. The specification places each partition's scan ports on the die edge beside its own
  scan pins, and derives no need for these paths. In the ``shift`` mode every port of a partition has 4 ns (40% of
  10 ns) on each side.

Power
-----

The chip grid joins the block at the top's M9 straps. The block's static IR-drop limit of 3% per rail is judged at the
slow corner (SS, 0.63 V) and split into 2% for the top and 1% inside each partition, measured from those straps, so the
chip's own drop above the straps is outside this budget. Each of the 72 SRAMs is taken at 3 mW. The top routes signals
up to M7 and leaves M8 and M9 to power.

Views
-----

The hand-off holds, for the base design and for the aging ECO:

* GDS of the top with the partitions in place
* LEF abstract of the top, with the descriptor and mirror pins on M4 and M6 on the west and east edges, the APB,
  clock and reset pins, ``scan_en``, ``test_mode`` and chains 4 to 11 on M5 on the south edge, and chains 0 to 3
  (those of ``u_row0`` and ``u_row1``) on M5 on the north edge
* Liberty timing models of the top at the slow, typical and fast corners
* Verilog netlist of every level
* SPEF of every level
* SDC for the ``func`` and ``shift`` modes
* the port budgets above

The partitions are delivered inside the top and need no separate views at chip level.
