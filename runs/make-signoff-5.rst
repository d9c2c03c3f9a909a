Make signoff of release 2.0 from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a clean clone of
commit b8a7ed6, with an empty build folder and an empty home folder. It
synthesized and laid out both levels to GDS with their spare islands,
wrote the partition's views, ran the sign-off command on the partition
and then on the top, ran the nine own checks, and built and read back the
hand-off views, in 40 minutes. Both levels gave SIGNOFF PASS, every own
check passed and the read-back passed. The run rewrote
``runs/signoff.csv`` with the same figures that a working-tree run of the
same commit's flow had recorded, byte for byte.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 87 s
   SIGNOFF PASS feq_band: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 166 s
           note: nothing fails under the pending row kowmung_feq:antenna in signoff 1.6d: remove the row if its fault is mended
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS kowmung_feq: 30 passed; not applicable: lock, rebuilt, faults, record
   flat budget: all 24 shares of the top within their budgets
   flat timing: PASS
   latency: PASS
   idle power: 10.99 % of active, limit 15 %
   scan: feq_band: PASS
   scan: kowmung_feq: PASS
   reset: PASS
   antenna: PASS, worst ratio 163.28 of 200, every ratio within 90% of its limit
   ir share: block 0.113 % of the rail, share 1.0 %
   spares: farthest logic cell rebuffer5168 at (1369.2, 402.6) um, 174.6 um from island 03 (limit 200 um)
   spares: farthest logic cell rebuffer563 at (2365.9, 3063.7) um, 185.5 um from island 65 (limit 200 um)
   own checks: 9 passed
   check-handoff: func at slow, 402 ports, the model within 0.016 ns of flat timing (scan_in[2] setup), limit 0.025 ns
   check-handoff: PASS

The ``lock`` check had nothing to compare in the clone, which has no
locked limits beside it. The release bars ran in the working tree with
the locked limits (``release-2.0``). The frozen tables compared each
level's final layout with the DEF written from its pin table of release
1.1, and found the ports, pins, pin order and outline unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``eco1-signoff``)
     - This run
   * - setup WNS at slow, partition / top (ns)
     - +0.970 / +0.948
     - +1.330 / +2.012
   * - hold WNS at fast, partition / top (ns)
     - +0.077 / +0.079
     - +0.080 / +0.110
   * - flat setup at slow, hold at fast, shift setup (ns)
     - +0.930, +0.077, +2.712
     - +1.329, +0.006, +2.708
   * - top's share from ``acc_ack`` to the hub's read data (ns, budget 6.0)
     - 7.50
     - 5.19
   * - idle ratio (typical corner, report armed)
     - 11.50%
     - 10.99%
   * - worst antenna ratio across the partition edges
     - 198.45 of 200
     - 163.28 of 200
   * - IR drop, partition + top
     - 0.046% + 0.069%
     - 0.043% + 0.071%
   * - partition cell area (um2), utilization
     - 290,980, 51.2%
     - 301,248, 51.8%
   * - flops on scan chains, all levels
     - 9,444 of 9,444
     - 9,751 of 9,751
   * - logic cells, all levels
     - 64,637
     - 64,641
   * - top power (mW, sign-off's workload)
     - 34.92
     - 35.79

The flat hold slack of +0.006 ns at the fast corner is the top's
``eq_first`` output, whose output delay the flat run counts from the mean
clock arrival at the partitions' registers (1.40 ns), later than the
top's own output register (1.17 ns). The top's sign-off times the same
port against its own registers and gives +0.188 ns on it. The worst hold inside
a partition is +0.080 ns. The other figures moved with the spare cells,
the new diodes and the new placement of the top, on the same floorplan
and pins.

Not run: the density rules of the kit's DRC deck, and the kit's KLayout
antenna deck.
