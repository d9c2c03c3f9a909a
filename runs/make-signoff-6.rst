Make signoff of release 2.1 from a clean checkout
=================================================

``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` ran on a clean clone
of commit 03ce57a, with an empty build folder and an empty home folder,
in 64 minutes. It built release 2.0 from the source, found the top's
final DEF and GDS equal to the checksums of release 2.0, applied
``eco/armlost.patch`` to a copy of the source, bound the change to spare
cells, ran the metal-only stage and wrote its GDS. It then ran the
sign-off command on the 2.0 partition, on the 2.0 top and the 2.0
partition around the patched source side by side, and on the changed
top, ran the nine own checks on each release, wrote the mask list of the
change, and built and read back the hand-off views of both releases. All
four configurations gave SIGNOFF PASS, every own check passed on both
releases, the mask list passed and both read-backs passed. The run
rewrote ``runs/signoff.csv`` with the rows of all four configurations;
those of 2.0 are unchanged.

.. code-block:: text

   metal start: build/kowmung_feq/final.def is the released final.def
   metal start: build/kowmung_feq/final.gds is the released final.gds
   binding: spares: 9 gates and 1 flops on 3 islands
   metal: cells added 0, removed 0, resized 0, moved 0
   metal: nets rerouted 32
   antenna: PASS, worst ratio 163.28 of 200, every ratio within 90% of its limit
   SIGNOFF PASS feq_band: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS feq_band_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS kowmung_feq: 30 passed; not applicable: lock, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  frozen       5 of 5 items passed, 120 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 32, with no bound
   PASS  faults       1 of 1 items passed, 11 s
   SIGNOFF PASS kowmung_feq_eco2: 31 passed; not applicable: lock, rebuilt, record
   flat chain: shift fast spare_57_flop0 in from u_hub.acc_req[1]$_DFF_PP0_/Q hold 0.225
   flat chain: shift fast spare_57_flop0 out to u_hub.acc_req[3]$_DFF_PP0_/SCD hold 0.234
   access_out     6.0   5.19  u_band0       3.7   1.07  u_band0  3.43 u_band0  0.85 u_band1
   flat timing: PASS
   idle power: 11.00 % of active, limit 15 %
   scan: kowmung_feq flops: 9751 on chains of 9751 (1175 of its own, 8576 in its partitions), 29 other sequential cells excluded
   spares: 10 of 819 spare gates and flops used (3 nor, 2 nand, 1 mux, 3 aoi, 1 flop) on 5 of 91 islands
   own checks: 9 passed
   masks: PASS, 9 layers differ, every one a metal or a via
   check-handoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (this run)
     - Release 2.1
   * - setup slack at slow, top
     - +2.012 ns
     - +1.985 ns
   * - hold slack at fast, top
     - +0.110 ns
     - +0.110 ns
   * - scan shift setup at slow, top
     - +2.95 ns
     - +2.96 ns
   * - flat setup, hold, shift setup
     - +1.329, +0.006, +2.708 ns
     - +1.329, +0.006, +2.708 ns
   * - ``acc_ack`` to read data, top's share
     - 5.19 of 6.0 ns
     - 5.19 of 6.0 ns
   * - latency and spread on the netlist
     - 25, 0
     - 25, 0
   * - idle ratio
     - 10.99%
     - 11.00%
   * - IR drop, partition and top
     - 0.043% and 0.071%
     - 0.043% and 0.071%
   * - antenna worst across the partition edges
     - 163.28 of 200
     - 163.28 of 200
   * - top power at the sustained workload
     - 35.785 mW
     - 35.785 mW
   * - top cells after synthesis (sign-off count)
     - 2,611
     - 2,628, of which none placed: no cell added, removed, resized or moved

The 2.0 figures are those of ``make-signoff-5``. The idle ratio of the
change, 11.00% against 10.99%, comes from the patched bench, whose
workload ends every report with a read of ``TOPSTATUS``; the partition's
power in its run around the patched source is 7.8204 mW against 7.8216
mW around the 2.0 source, for the same reason. The spare flop of the change keeps its chain place between
``u_hub.acc_req[1]`` and ``u_hub.acc_req[3]``, and the hold of both scan
paths beside it is +0.225 and +0.234 ns at fast. The nine layers whose
shapes differ from 2.0 are Metal1 to Metal5 and Via1 to Via4; no layer
below Metal1 differs.

The ``lock`` check had nothing to compare in the clone, which has no
locked limits beside it, and ``record`` was writing the figures, not
comparing them. The release bars of the change ran in the working tree
with the locked limits (``release-2.1``). Not run in this run: the
density rules of the DRC deck, and the kit's KLayout antenna deck.
