Release 1.0
===========

``signoff run --release`` judged both levels on the layouts of
``make-signoff-3``, built from commit 5b61d03. The commits after it
change only documents, pictures and records, and release 1.0 is named by
commit d4fef40, the last of them; no tag marks it. The release bars passed at
both levels, the partition first and then the top, which found the
partition's release run and its GDS.

The runs were made twice. The first ran in the clean clone of
``make-signoff-3``, which stands apart from the locked limits, so its
``lock`` check had nothing to compare. The second ran in the working
tree on the same GDS files (equal SHA-256 sums), where ``lock`` compares
the locked limits too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS feq_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 97 s
           note: nothing fails under the pending row kowmung_feq:antenna in signoff 1.6d: remove the row if its fault is mended
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kowmung_feq: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, slow, functional (ns)
     - +0.970
     - +2.215
   * - setup slack, slow, scan shift (ns)
     - +5.634
     - +3.987
   * - hold slack, fast (ns)
     - +0.077
     - +0.081
   * - clock latency and skew over the level's own registers (ns)
     - 1.440, 0.087
     - 3.206, 0.375
   * - die area (um2), goal
     - 1,936,700, at most 1,937,000
     - 11,339,700, at most 11,340,000
   * - utilization
     - 51.2%
     - 71.1%
   * - logic cells
     - 15,556
     - 2,395 own, 64,619 at all levels
   * - power, typical corner, sustained workload
     - 7.60 mW
     - 34.91 mW
   * - IR drop, worst rail
     - 0.046%
     - 0.069%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 100%, 98.4%
     - 99.6%, 98.3%
   * - mutants killed, all and control
     - 90%, 90%
     - 90%, 100%

At a release of over 10,000 cells the command leaves the kit's extra DRC
rules out at the partition. They ran and passed in ``make-signoff-3``.
The density rules were not run at either level.

The one row of ``signoff/pending`` is a tool item. The top's antenna
check passes, but it can't see a partition's metal or inside ratio
through the abstract, so the command prints that nothing fails under the
row. The own check ``own-antenna`` judged every net across a partition
edge in ``make-signoff-3`` (worst ratio 198.45 of 200).
