Make signoff from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
5b61d03 with an empty build folder, on 8 threads. It synthesized and
laid out both levels to GDS, wrote the partition's views, ran the
sign-off command on the partition and then on the top, ran every own
check, and built and read back the hand-off views, in 38 minutes. Both
levels passed, and every own check passed. The run rewrote
``runs/signoff.csv`` with the main figures of both levels, which the next
commit holds.

This run was the first on the layouts that the closure work left: the
top without cells that drive nothing (``dead-buffers``), with diodes only
beside the partition pins that the top's checks can't judge
(``top-antenna``), the partition's timing views and the flow's own
extraction on wires whose capacitance is scaled to each corner as the
sign-off's parasitics are, and the outline goals of the locked limits.
The own checks read the netlists and the parasitics that the sign-off
runs of this make signoff wrote, at each corner.

.. code-block:: text

   SIGNOFF PASS feq_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  antenna      1 of 1 items passed, 26 s
           note: nothing fails under the pending row kowmung_feq:antenna in signoff 1.6d: remove the row if its fault is mended
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kowmung_feq: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   flat timing: PASS
   latency: PASS
   idle power: 11.47 % of active, limit 15 %
   scan: feq_band: PASS
   scan: kowmung_feq: PASS
   reset: PASS
   check_bus_plan: all passed
   antenna: worst ratio 198.45 of 200 on Metal3, gate u_band0/input3006/A of net549
   ir share: block 0.115 % of the rail, share 1.0 %
   check-handoff: 403 ports, the model within 0.015 ns of flat timing (err_data[29] setup), limit 0.025 ns
   check-handoff: PASS

Before it, the same layouts were judged in the working tree. The
partition passed (``band-signoff-5``), and the top failed only its
``record`` check (``top-signoff-4``), since its setup slack had moved from
the recorded +2.601 ns to +2.215 ns, beyond the check's 0.2 ns:

.. code-block:: text

   fail setup_slack_ns: 2.2153, recorded as 2.6011 (within 0.2)
   SIGNOFF FAIL kowmung_feq (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

This run therefore recorded its figures.

The ``lock`` check reads as not applicable because the clone stands
apart from the locked limits. The working tree's own runs compare them
(``LOCK PASS``). The antenna row of ``signoff/pending`` stays, since the
sign-off's antenna check passes without seeing what the own check sees.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make-signoff-2``
     - ``make-signoff-3``
   * - partition setup, slow / hold, fast (ns)
     - +0.970 / +0.077
     - +0.970 / +0.077
   * - top setup, slow / hold, fast (ns)
     - +2.593 / +0.109
     - +2.215 / +0.081
   * - flat setup, slow / hold, fast (ns), the sign-off's parasitics
     - +0.969 / +0.006 (``handoff-1``)
     - +0.969 / +0.077
   * - top cell area (um2)
     - 113,068
     - 106,940
   * - antenna diodes at the top
     - 949
     - 183 (180 beside the guarded pins, 3 from the repair)
   * - top IR drop
     - 0.055%
     - 0.069%
   * - idle ratio
     - 11.69%
     - 11.47%
   * - top power, typical corner
     - 35.1 mW
     - 34.91 mW

The top's setup slack fell by 0.38 ns because the partition's timing
views now carry the slow corner's larger wire capacitance, which adds
about 0.10 ns to the partition's clock-to-output, and because the
rebuilt top placed its repair differently. The worst flat path now lies
inside each partition, from ``u_schedule.beat_lead`` into the lane's
multiplier, at the partition's own slack. Every flat figure in this
table was timed by ``own-timing`` with the parasitics that the sign-off
extracted in the run named, partition and top alike. The log of
``make-signoff-2`` printed the verdict of its flat check and no figure,
so its column gives the same check run again on its layouts in
``handoff-1``. The +1.65 ns that an earlier version of this table gave
came from the first flat run, on the partition of ``band-signoff-1``
(+1.623 ns alone), before the partition's ECO brought it to +0.970 ns.

The top's IR drop rose from 0.055% to 0.069% with fewer diodes and a
different placement of its repair, and stays far below its limit.
