Mutants
=======

``signoff run signoff/NAME.toml --only mutants -j 4`` with the sign-off command's default draw (30 mutants over all
modules, 20 more in control logic; bars 26 and 14).

First draw
----------

On commit ``d8d4579`` with the first ten bench runs (design.json listed nine of them) the top's draw caught 19 of 30
and 11 of 20::

   OPEN  mutants      0 of 2 items passed, 764 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

Most survivors were in the row scrubbers (pending and clean flags, fetch condition, word counter, write and read
enables), the stash's previous-epoch match, the session table's index bit 2 and the query's wait bound.

Fixes
-----

We added tests rather than touching the RTL:

* run ``aging``: counters of every bank left untouched over four advances, with the scrubbers working in idle,
  alternate and full-load passes, must read zero, while fresh counters next to stale words stay exact
* run ``stash``: a previous-epoch stash phase, and an exact stash fill
* run ``registers``: QUERY_WAIT of one under traffic in every other cycle
* run ``tables``: eviction chains in every stash slot, two drains into one slot on back-to-back cycles, a refresh
  into another session against the eviction of the old copy, the sweep of every bank of both tables, and a core
  reset that must clear every row bank

Result
------

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - ``hhm_top``, all modules
     - 19 of 30, 11 of 20
     - 26 of 30, 17 of 20 (pass)
   * - ``flow_cache``
     - 16 of 30, 12 of 20
     - 23 of 30, 17 of 20
   * - ``sketch_row``
     - 15 of 30, 15 of 20
     - 16 of 30, 16 of 20

The partition draws stay open in ``signoff/pending``. Of the row's survivors over both draws, nine cannot be seen at
the ports: an inverted hash term only renames counters consistently, ``cnt_valid``'s reset is not read by the top, a
shadow-key clock gate shows only when a key write meets the key switch in one exact cycle, and several change only a
previous-epoch half, which reads as zero until the half-value aging of the ECO makes it visible. Four change only
the sweep time. Four more (scrubber flags of single banks) can be seen, but need current-epoch counters placed in
exact epochs ahead of that bank's scrubber, which no run does yet, and one is not analysed. The cache's survivors
rename digests, cost only capacity or drain time, or need a refresh at the exact cycle of an epoch turn.

Partition benches
-----------------

Each partition now has a bench of its own, driven at its pins from a cycle model of the partition, so that
survivors hidden behind the top's ports can be seen. The cache bench found the stash bug fixed in ``b45ee7a`` (a
drain pick whose entry dies at the epoch turn), and its new phases catch the six survivors of that draw (every hash
value bit, a promotion landing on its own drain edge, the refreshed copy in each stash slot, each slot dying in a
full stash, a slot cleared at the turn edge after a drain read, dead entries current again four advances later).
Draws of ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` in the clean-clone CI run of ``c90ddd6``:

.. list-table::
   :header-rows: 1

   * - draw
     - through the top bench
     - own bench
   * - ``sketch_row``
     - 16 of 30, 16 of 20
     - 28 of 30, 19 of 20 (pass)
   * - ``flow_cache``
     - 23 of 30, 17 of 20
     - 30 of 30, 17 of 20 (pass)
   * - ``hhm_top``
     - 26 of 30, 17 of 20 (pass)
     -

The row's two survivors are equivalent or cannot be seen: one inverts a bank bit of every op's hash alike over 16
identical banks, and one changes an index bit above the 512-bit readback vector.
