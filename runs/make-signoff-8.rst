make-signoff-8: both products from a clean checkout, release 3.0.1
==================================================================

``make -j3 signoff SIGNOFF_ARGS="-j 5 --record"`` ran on a clean clone of
commit 04afb21 with an empty home folder and ended in 6,421 s. The 17a
chain and the derivative's chain ran side by side. Both 17a levels were
rebuilt to the checksums of release 2.0 (the metal-only stage's start
reports each final DEF and GDS as the released one), and the 2.1 change
was applied on them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
   * - ``feq_band``
     - SIGNOFF PASS
     - +1.330
     - +0.080
   * - ``kowmung_feq``
     - SIGNOFF PASS
     - +2.012
     - +0.110
   * - ``feq_band_eco2``
     - SIGNOFF PASS
     - +1.330
     - +0.080
   * - ``kowmung_feq_eco2``
     - SIGNOFF PASS
     - +1.985
     - +0.110
   * - ``feq_band_35b``
     - SIGNOFF PASS
     - +1.139
     - +0.075
   * - ``kowmung_feq_35b``
     - SIGNOFF PASS
     - +2.274
     - +0.071

The 17a figures equal those of ``make-signoff-6``, and ``--record``
rewrote only the derivative's rows of ``runs/signoff.csv``. The ``lock``
check had nothing to compare in the clone, which has no locked folder
beside it; ``signoff lock`` in the working tree passed on the same files.

.. code-block:: text

   SIGNOFF PASS feq_band_35b: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS kowmung_feq_35b: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Own checks and hand-off
-----------------------

The own checks passed on both products (``own checks: 9 passed`` each),
and ``check-handoff``, ``check-handoff-2.1`` and ``check-handoff-35b``
passed. The derivative's figures:

.. code-block:: text

   func   slow        1.139      0.000      0.224      0.000
   func   fast        3.778      0.000      0.075      0.000
   flat budget: all 24 shares of the top within their budgets
   idle power: 12.39 % of active, limit 15 %
   antenna: PASS, worst ratio 167.60 of 200, every ratio within 90% of its limit
   ir share: block 0.133 % of the rail, share 1.0 %
   spares: farthest logic cell _26221_ at (1122.2, 202.2) um, 175.2 um from island 11 (limit 200 um)
   spares: farthest logic cell u_merge.gen_station[0].lane[8]$_DFF_P__2553 at (2956.8, 4394.2) um, 193.3 um from island 119 (limit 200 um)
   check_bus_plan: all passed
   check-handoff: func at slow, 402 ports, the model within 0.016 ns of flat timing (scan_in[5] setup), limit 0.025 ns

The shares read much shorter on the sign-off's parasitics than on the
flow's or the views' (``report_out`` 3.41 ns, ``access_out`` 3.48 ns);
the closest is ``access_in`` at 5.26 ns of 6.0 ns.

Release bars
------------

``signoff run --release`` then ran in the clone on the layouts of this
run, each with an output folder of its own:

.. code-block:: text

   SIGNOFF PASS feq_band_35b: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS kowmung_feq_35b: 30 passed; not applicable: lock, frozen, rebuilt, faults

``record`` passed in both, against the rows that this run wrote.

Layouts
-------

Each stage of the derivative took seconds: the partition from floorplan
to final in 45 s, the top in 81 s. The final stage wrote every net in
order from its driver (20,709 nets in the partition, 6,599 at the top).
The partition holds 51 spare islands and 21,333 placed cells at 52.5%;
the top holds 148 islands and 7,247 placed cells, with ``clk`` under the
west strip.

Not run here: a review of the plan for the moved ``clk`` pin and the
budget repair, and the kit's density rules, as before.
