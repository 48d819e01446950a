Partitions rebuilt on an empty build folder
============================================

The build folder was empty at the start of this run, so both partitions were rebuilt from synthesis. The first
rebuild (flow of ``ffb3860``, four threads) was stopped in the row's ECO stage once the flow changed; the second
(``ec96f7e``, seven threads a partition) gave the databases below. Its stages up to global route ran on the flow of
``ec96f7e`` and its ECO, final and abstract stages on the flow of ``46180f2``; the changes between them lift the
dont-touch marks for ``repair_design`` and ``global_connect`` and change the ECO route's fall-backs. The row's 160
dont-touch cells are its spare group, whose nets are dont-touch as well, so ``repair_design`` reaches none of them
with or without the marks. A later ``make`` redoes both partitions from the clock tree, since the stamps of those
stages name the older files.

Results
-------

Both partitions came out as in their last sign-off (``d86f381``), with every figure of both sign-off runs equal. The
cache's final database of the second rebuild is byte for byte that of the first, so its abstract's stamp did not
change and the abstract was not written again.

.. code-block:: text

   SIGNOFF PASS sketch_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=22183 die_area_um2=14883 ... power_mw=153.03 setup_slack_ns=0.014932 hold_slack_ns=0.009305
   SIGNOFF PASS flow_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=19846 die_area_um2=10472 ... power_mw=86.386 setup_slack_ns=0.007373 hold_slack_ns=0.010592

The cache's route and ECO took 2,022 s and 673 s at seven threads against 1,730 s and 771 s at four, on a machine
that also ran three scratch global routes at the time, and the databases were the same, so the thread count sets
neither the result nor, here, the run time.

ECO route
---------

The row's ECO repair adds 23 cells and leaves 49 nets to route. Its incremental route failed three ways in this
run, each now handled by the ECO reroute stage:

* ``[ERROR DRT-1231] Pin key_word\[196\]_reg/D does not have access point``. The Tcl error that the router raises
  says only ``DRT-1231``, so the stage found no net to clear and went straight to a route of every net. It now reads
  the router's message lines (``ea9ef2a``); in the second attempt it cleared ``net4742`` and routed again.
* The route of the 49 changed nets converged on 49 markers (shorts on M2 to M4, spacing, one cut spacing) and the
  stage stopped, where the old ECO route had routed every net again. An incremental route that ends with markers
  now gives way to a route of every signal net (``d31eadd``), which ended with none (2,392 s for the whole stage).
* The final stage did not find ``with_dont_touch_lifted`` (``46180f2`` sources the route library there).

The cache's incremental route of 23 nets ended clean.

Clock spread inside the partitions
----------------------------------

The flat clock tree missed its skew limit at SS (125.6 ps, run record "Top sign-off on the spacing-only trunk
route"), with each row spreading 69 ps inside. The register clock pins of each final database, in a session with
the slow corner alone, the abstract's SDC (no driving cell) and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - earliest
     - 5th percentile
     - median
     - 95th percentile
     - latest
   * - ``sketch_row``
     - 2,088
     - 192.0
     - 203.4
     - 219.1
     - 237.7
     - 260.9
   * - ``flow_cache``
     - 2,847
     - 160.9
     - 171.9
     - 190.1
     - 217.7
     - 224.1

The row's SRAM clock pins lie at 224.6 to 252.8 ps and the cache's at 187.4 to 223.6 ps. Most of the row's spread
is in its tails: the earliest are the ``bank[8].u_scrubber.hold_live`` registers behind their own gate and its copy
(192 to 195 ps), and the latest are ``stage2_key`` and ``bank[14].scrub_write_word`` registers on the leaf nets of
``clkbuf_level_clk_57`` to ``59``, the buffers that give ungated registers a gate's delay (255 to 261 ps). The
cache's earliest are the ``table_entry`` registers behind gate ``_35825_`` (161 ps) and its latest the
``u_stash.digest`` registers behind gates ``_35777__part1`` to ``_35779__part1`` (221 to 224 ps). Each tail is a
gate or level buffer whose own clock pin arrives early or late in the tree. No fix was tried in this run.
