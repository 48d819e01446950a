ECO change count on the row
===========================

The aging ECO of ``sketch_row`` must change fewer than 5% of the routed row's instances (specification, section
"Implementation and size"). The new check ``checks/eco_changes/eco_changes.py`` counts these changes from the
final DEF of the signed-off row and that of the ECO row, and ``make check-eco-changes`` runs it on
``build/sketch_row/final.def`` and ``build/sketch_row_eco/final.def``. The ECO row has not been built yet, so we
ran the check on a copy of the row's final DEF from the flow of commit ``88491b9`` (sha256 ``0399fcb7...``) and on
edited copies of it in ``build/``. The check was on commit ``3d5867c``, with Python 3.11.7.

What is counted
---------------

Every instance is counted once, under the first kind that applies:

.. list-table::
   :header-rows: 1

   * - kind
     - rule
   * - added
     - the name is in the ECO only
   * - removed
     - the name is in the base only
   * - resized
     - same name, other master (a threshold swap counts)
   * - reconnected
     - same name and master, at least one pin moved to another net
   * - moved
     - same name, master and nets, other location or orientation

Fillers, decaps and taps (masters ``FILLER*``, ``DECAP*`` and ``TAPCELL*``) are left out of both the changes and
the base total, and the check prints how many it left out. The end caps of this kit are ``TAPCELL`` cells too.
Tie cells, the 176 spare cells and their 176 ties count like any other cell, because taking a spare into use
changes its connections. The share is the total of all five kinds over the counted base instances, and the check
fails at or above ``--limit`` (5% by default).

Moved cells are counted because only new and resized cells are to be legalised, so a shifted neighbour is a change
to the signed-off layout.

Net names change in an ECO, so connections are compared by endpoint (instance and pin, or top port). Only
endpoints that exist in both layouts take part. Each base net is paired with the ECO net that holds most of its
endpoints, largest overlap first, and an equal name breaks a tie. A pin has moved when its base net and its ECO net
are not a pair, or when it is connected in one layout only.

We chose this rule because a pin taken off one net and put on another flags its own cell alone. Comparing each
pin's set of neighbours would also flag every other load of both nets, and one move on a reset or scan-enable net
would then count hundreds of cells. A net that only gains or loses a load flags nothing beyond the added or
removed cell. For an inserted buffer the smaller side of the split is flagged, which is how many existing pins
had to move. The count is close to the fewest pin moves that turn the base connectivity into the ECO's.

A check that cannot run fails. It exits with 1 on a missing or truncated DEF, a base or ECO without counted
instances, two designs of different names, a ``COMPONENTS`` or ``NETS`` count that differs from its header, an
unknown statement at the top level, and any component or net statement it cannot read. Only ``COMPONENTS`` and
``NETS`` are read, and the wiring of each net is passed over.

Base total
----------

The row's final DEF holds 201,850 components:

.. list-table::
   :header-rows: 1

   * - cells
     - instances
   * - fillers (``FILLER``, ``FILLERxp5``)
     - 169,704
   * - taps and end caps (``TAPCELL``)
     - 4,988
   * - counted, macros, spares and ties included
     - 27,158

5% of 27,158 is 1,357.9, so the ECO fails from 1,358 changed instances. The specification's figure of about
1,700 assumed about 34,000 instances with taps and end caps. With them the row holds 32,146. The expected 200 to
400 changes are 0.7 to 1.5% of the counted total.

Unit tests
----------

The tests build a tiny row of 36 buffers in a chain, four loads, a tap and two fillers (40 counted instances),
and cover each kind, renamed nets, a spare taken into use, an inserted buffer, a share below and at the limit, and
the unreadable inputs::

   python3 -m pytest -q -p no:cacheprovider checks/eco_changes
   26 passed in 0.33s

Runs on the row
---------------

The base against itself, and the make target with neither DEF built::

   python3 checks/eco_changes/eco_changes.py --base build/base_final.def --eco build/base_final.def

   excluded as physical-only (FILLER*, DECAP*, TAPCELL*): 174,692 in the base, 174,692 in the ECO
   PASS eco_share 0.000% <5%  0 of 27,158 instances of sketch_row changed

   make check-eco-changes

   FAIL inputs - -  unreadable: build/sketch_row/final.def and build/sketch_row_eco/final.def do not exist

A scratch script in ``build/`` made the edited copies. The small ECO resizes 20 ``BUFx2`` hold buffers to
``BUFx4f``, shifts two inverters by one site, removes five ``NOR2x1`` cells with their pins, moves the inputs of
three inverters onto a net of fanout 7, adds eight buffers as new loads of that net, and renames every signal net
with an ``eco_`` prefix. Its table came out as made:

.. code-block:: text

   python3 checks/eco_changes/eco_changes.py --base build/base_final.def --eco build/small_eco.def

     added                    8
     removed                  5
     resized                 20
     reconnected              3
     moved                    2
     total changed           38
     base instances      27,158
     share               0.140%
   PASS eco_share 0.140% <5%  38 of 27,158 instances of sketch_row changed

The JSON summary named exactly the three inverters whose inputs moved, and none of the other loads of either net.

The bad input swaps the threshold voltage (``_R`` and ``_L``, ``_SL`` to ``_R``) of counted cells spread evenly
over the row. With 1,697 cells (6.25%) the check fails, both alone and through the make target::

   make check-eco-changes ECO_BASE_DEF=build/base_final.def ECO_DEF=build/resize_6pct.def

     resized              1,697
     total changed        1,697
     base instances      27,158
     share               6.249%
   FAIL eco_share 6.249% <5%  1,697 of 27,158 instances of sketch_row changed
   eco_changes: 0 passed, 1 failed
   make: *** [checks/Makefile.inc:33: check-eco-changes] Error 1

The same edit on 1,357 and 1,358 cells shows the edge of the limit, and two broken copies show the unreadable
cases:

.. list-table::
   :header-rows: 1

   * - ECO input
     - expected
     - result
     - exit
     - time (s)
   * - base itself
     - PASS
     - PASS, 0 changed
     - 0
     - 12.1
   * - small ECO, nets renamed
     - PASS
     - PASS, 38 changed, 0.140%
     - 0
     - 12.6
   * - 1,357 cells swapped
     - PASS
     - PASS, 4.997%
     - 0
     - 11.7
   * - 1,358 cells swapped
     - FAIL
     - FAIL, 5.000%
     - 1
     - 11.5
   * - 1,697 cells swapped
     - FAIL
     - FAIL, 6.249%
     - 1
     - 12.5
   * - first 500,000 lines only
     - FAIL
     - FAIL, ``ends inside NETS``
     - 1
     - 7.8
   * - stray line at line 100,000
     - FAIL
     - FAIL, ``line 100000: component not understood``
     - 1
     - 7.9

The flow's own repair as an ECO
-------------------------------

The row's ECO stage of the base flow repairs slew, hold and setup on the routed row, and its log reads ``eco: 5
cells added, 15 nets to route again``. We wrote the DEF of the row's ``route.odb`` with ``write_def`` and ran the
check on it against the final DEF. This is a change made by the tool, with its own net names::

   python3 checks/eco_changes/eco_changes.py --base build/route.def --eco build/base_final.def

     added                    5
     removed                  0
     resized                  1
     reconnected              6
     moved                    0
     total changed           12
     base instances      27,153
     share               0.044%
   PASS eco_share 0.044% <5%  12 of 27,153 instances of sketch_row changed

The added cells are four hold buffers and one slew buffer, and the resized cell is ``_22241_`` (``OA211x2`` from
``_L`` to ``_SL``, the log's one VT swap). The six reconnected cells are the loads that now sit behind the new
buffers, one for each hold buffer and two of the five loads of the slew buffer's net. Each kept its net name on the
driver's side, so a count by net name would have given the same six.

Open points
-----------

* The check is not yet in ``checks/ci.sh`` or ``checks/signoff.sh``, and it has not run on a real ECO row.
* Only DEF is read. The ODB of the ECO row is not compared, and the wiring inside nets is not checked.
* Pairing takes the largest overlap first. It is not a proven minimum, although the unit tests and the repair
  above gave the expected cells. When a tie between nets of equal overlap is not broken by their names, the other
  end of a move can be flagged instead, and on nets of one or two pins one cell more.
* Counting moved cells is our choice, and legalisation of the ECO may shift more neighbours than expected.
* Escaped names are compared as written, which holds while both files come from OpenROAD.
* The message for a stray line carries on into the next statement, since statements are joined up to their
  semicolon, but it names the right line.
