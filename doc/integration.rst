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
hold ``rst_n`` low for at least two ``clk`` cycles. ``clk`` must also keep running during an APB reset, because the
APB slave waits for the core to drop its acknowledge before it starts the next access.

The two resets are independent and may be released in either order:

* A core reset alone clears the whole core state, including every register, and starts the initialisation sweep.
  ``STATUS.ready`` rises 130 cycles after the reset is released. APB accesses end with ``pslverr`` until then, which
  lets the host poll any register until an access succeeds.
* An APB reset alone aborts the access in flight and leaves the core and the traffic untouched. A write that had
  already reached the core domain takes effect.

After a core reset the host programs the block in this order:

#. Poll ``ID`` until the read ends without ``pslverr``.
#. Write the four row keys (``KEY``), the sessions (``SESSION``), ``THRESHOLD``, ``PROMO_SESSION`` and, if used,
   ``EPOCH_INTERVAL``.
#. Write 1 to ``EPOCH_CMD``. The new keys become active with the first op of the next epoch.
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
the block. The chip's clock tree balances the ``clk`` pin against the parser's and the mirror engine's registers with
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

Power
-----

The chip grid joins the block at the top's M9 straps. The block's static IR-drop limit of 3% per rail is split into
2% for the top and 1% inside each partition, measured from those straps, so the chip's own drop above the straps is
outside this budget. Each of the 72 SRAMs is taken at 3 mW. The top routes signals up to M7 and leaves M8 and M9 to
power.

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
