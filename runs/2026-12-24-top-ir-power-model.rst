Top IR check: the own cells at the workload's power
===================================================

``make check-top-ir`` stands in for sign-off's IR row of the top (``hhm_top:ir`` in ``signoff/pending``). On the
top's final database of the run record "Top grid: the own cells' drop and the partitions' feed" (flow of
``5678584``, grid of ``4e40782``) it failed with 4.19% on VDD and 3.28% on VSS for the top's share, nearly all of it
the top's own cells at the south-west corner (4.06% at ``_20306_``, (5.049, 2.430)). This record finds that the
own-cell case did not model the workload's power, shows where its figure came from, and gives the check's figures
after the fix (``c3edb17``).

What was run
------------

All on the database named above, in scratch folders, with the check's own script and solver:

* ``signoff run signoff/hhm_top.toml --only power,ir -j 4`` (sign-off 1.6d), for the top's workload power of each
  instance (``power/instances.tsv``) and sign-off's own IR figure.
* The check's own-cell case three times: with each instance at its sign-off power, with every given power at zero,
  and with every given power at zero and no Liberty loaded.
* The changed check (``make check-top-ir``) with the top's powers from the first item.

Reading
-------

Sign-off's run gives the top 708.12 mW, of which 698.52 mW are the partitions (macro power) and 9.59 mW the top's
own cells, and ``ir_drop_pct`` 7.06% on its point model of the partitions (10.55% on the database of ``d2d2f00``).
The check's own case reported a total of 65.3 mW for the same cells.

Sign-off defines the IR row at the workload's power ("signoff help layout", section "ir"), and its analysis gives
each instance its power from ``power/instances.tsv``. The check's own case instead left the cells at the solver's
default power, and its script loaded one Liberty library only, the AO cells' at TT, so that the timer had a power
for the AO cells alone.

Giving each instance its sign-off power did not move the corner: 4.13% at the same node, with a reported total of
9.59 mW. The drop therefore did not come from the powers given. The two zero-power runs settle it:

.. list-table::
   :header-rows: 1

   * - own-cell case
     - total reported
     - worst drop (VDD)
     - ``_20306_`` (V)
   * - solver's default power, AO library loaded (the check as it was)
     - 65.3 mW
     - 28.4 mV (4.06%)
     - 0.671587
   * - every given power zero, AO library loaded
     - 0.0 mW
     - 28.4 mV (4.06%)
     - 0.671587
   * - every given power 1e-15 W, AO library loaded
     - 7.5e-7 mW
     - 28.4 mV
     - not read
   * - every given power 1e-15 W, no Liberty
     - 7.5e-7 mW
     - 2e-9 V
     - 0.700000

So the solver adds the timer's own power of every cell that has a Liberty view to the powers that the script
gives it, and the report's total names only the given powers. With the AO library loaded, the AO cells drew their
default-activity power in every case of the check, and that load alone made the 4% at the south-west corner.
The spread case was not changed by it (0.435% before and after), because there the layers below M6 carry near-zero
resistance.

The fix
-------

``c3edb17``: the own case gives each of the top's instances the power of the top's sign-off run of the same
database (``--top-signoff``, by default the run folder of the database's level), fails when an instance other than
a partition has none, and loads no Liberty, as sign-off's own analysis does. The unit tests add a missing run, a
run of another level, a bad header, a malformed, negative or repeated line and a file without the partitions, each
of which fails the check, and a workload drop over the limit, which fails it (38 tests pass).

On the database named above, with the powers of the sign-off run in "What was run":

.. code-block:: text

   own cells: 753288 instances, 9.5921 mW at the workload
   VDD spread 0.435% at ir_proxy_393 (307.808, 156.264), own 1.145% at load_slew14249 (211.734, 107.730)
   PASS  VDD  top 1.203% <=2%  sketch_row 0.431%  sum 1.635% <=3%  at load_slew14249 (211.734, 107.730)
   VSS spread 0.377% at ir_proxy_350 (306.720, 151.560), own 0.386% at load_slew14249 (211.734, 108.000)
   PASS  VSS  top 0.393% <=2%  sketch_row 0.431%  sum 0.824% <=3%  at load_slew14249 (211.734, 108.000)
   top_ir: 2 passed, 0 failed

The worst own node is now a ``BUFx16f`` load buffer in the middle channel (24 uW at the workload). Its VDD drop is
three times its VSS drop; that asymmetry has not been traced.

What this changes in earlier records
------------------------------------

The own-cell figures of the run records "Top IR drop: where the partitions' current enters" and "Top grid: the
own cells' drop and the partitions' feed", and the reading that the top's own cells at the south-west corner miss
2%, came from this model and do not stand. The grid trials' own-cell figures measured the same AO load. Their
spread figures, and so the partitions' share and the M8 and M9 straps at 10.8 um (``4e40782``), are not affected.
The flow's grid is unchanged.

Not done
--------

* Sign-off's own IR row stays a ``tool:`` row: its figure (7.06% on this database) rests on its point model of the
  partitions.
* The check now needs the top's sign-off run first; ``make signoff`` runs it after that run. The release run's
  figures replace the ones above.
* The VDD/VSS asymmetry at the middle channel's load buffer is not traced.
