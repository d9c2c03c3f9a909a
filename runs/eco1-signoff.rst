Sign-off of release 1.1
=======================

The layouts that ``make eco1`` built in the working tree from commit
15be09a were judged there: the partition around the patched top and
bench (``signoff/feq_band_eco1.toml``), then the ECO's top
(``signoff/kowmung_feq_eco1.toml``), each with ``--record``, since both
configurations were new to ``runs/signoff.csv``. Both passed. The own
checks then ran on these two runs, with the patched copy's bench
(``make own-checks OWN_TOP_RUN=kowmung_feq_eco1 OWN_BAND_RUN=feq_band_eco1
OWN_SOURCE=build/eco1/src``), and the top's hand-off views were built
from the ECO's database and read back. The partition's GDS is that of
release 1.0 (SHA-256 c47404b6...), which ``levels`` found under both the
1.0 and the 1.1 runs of the partition.

.. code-block:: text

   SIGNOFF PASS feq_band_eco1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 131 s
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 98 changes
   PASS  antenna      1 of 1 items passed, 136 s
           note: nothing fails under the pending row kowmung_feq_eco1:antenna in signoff 1.6d: remove the row if its fault is mended
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kowmung_feq_eco1: 31 passed; not applicable: rebuilt, faults, record
   flat timing: PASS
   latency: PASS
   idle power: 11.50 % of active, limit 15 %
   scan: kowmung_feq flops: 9444 on chains of 9444 (1084 of its own, 8360 in its partitions), 29 other sequential cells excluded
   reset: PASS
   check_bus_plan: all passed
   antenna: worst ratio 198.45 of 200 on Metal3, gate u_band0/input3006/A of net549
   ir share: block 0.115 % of the rail, share 1.0 %
   own checks: 8 passed
   check-handoff: func at slow, 402 ports, the model within 0.014 ns of flat timing (err_data[29] setup), limit 0.025 ns
   check-handoff: PASS

Flat timing read the netlists and the parasitics that these two sign-off
runs extracted, at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``make-signoff-3``)
     - Release 1.1
   * - top setup, slow / hold, fast (ns)
     - +2.215 / +0.081
     - +0.948 / +0.079
   * - top scan shift setup, slow (ns)
     - +3.987
     - +3.987
   * - flat setup, slow / hold, fast (ns), the sign-off's parasitics
     - +0.969 / +0.077
     - +0.930 / +0.077
   * - top cells after synthesis, logic cells at all levels
     - 2,600, 64,619
     - 2,613, 64,637
   * - cells added / removed / moved by the ECO
     - 
     - 130 / 98 / 0 (goals: at most 280 / 0)
   * - top power, typical corner
     - 34.91 mW
     - 34.92 mW
   * - top IR drop
     - 0.069%
     - 0.069%
   * - idle ratio (report of step 0 armed)
     - 11.47%
     - 11.50%
   * - latency, spread
     - 25, 0
     - 25, 0
   * - scan flops on chains, top level with partitions
     - 9,442 of 9,442
     - 9,444 of 9,444
   * - worst antenna ratio across the partition edges
     - 198.45
     - 198.45

The worst flat setup path is now the ECO's: ``acc_ack`` of ``u_band0``
to the hub's read data, at +0.930 ns, where the top takes 7.50 ns of the
6.0 ns that the partition's budget leaves it. The miss of that budget is
listed in ``signoff/pending``. The hand-off model of the top stays within
0.015 ns of flat timing on every port in both modes at every corner, and
its ``rst_n`` bound is pessimistic, as ``handoff-2`` made it.

A ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 15be09a
(``make-signoff-4``) rebuilt 1.0 and the ECO, gave SIGNOFF PASS for all
four configurations, proved the ECO equal to the patched RTL and refused
the planted fault, and printed the partition's GDS sum (c47404b61f6c3a21)
for both releases. Its own checks then failed on the latency run,
since the netlist workload still read the cases of the 1.0 tree, which
lack the reports at steps 1 to 3 that the patched bench loads.
Commit 0fb2221 points it at the cases of the bench's own tree, and the
own checks above passed with it. The same ``make signoff`` on a clean
clone of the commit after it was running when this record was written.
