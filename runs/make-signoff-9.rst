make-signoff-9: both products from a clean checkout, release 3.1
================================================================

``make -k -j3 signoff SIGNOFF_ARGS="-j 5 --record"`` ran on a clean clone
of commit 75f328b with an empty home folder and the locked files beside
it, and ended in 5,833 s. The 17a chain and the derivative's chain ran
side by side, every layout stage at 8 threads, as ``make`` sets them.
Both 17a levels were rebuilt to the checksums of release 2.0 (the
metal-only stage's start reports each final DEF and GDS as the released
one), and the 2.1 change was applied on them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - ``feq_band``
     - SIGNOFF PASS
     - +1.330
     - +0.080
     - 7.82
   * - ``kowmung_feq``
     - SIGNOFF PASS
     - +2.012
     - +0.110
     - 35.79
   * - ``feq_band_eco2``
     - SIGNOFF PASS
     - +1.330
     - +0.080
     - 7.82
   * - ``kowmung_feq_eco2``
     - SIGNOFF PASS
     - +1.985
     - +0.110
     - 35.79
   * - ``feq_band_35b``
     - SIGNOFF PASS
     - +0.559
     - +0.085
     - 9.62 (limit 13.2)
   * - ``kowmung_feq_35b``
     - SIGNOFF PASS
     - +2.034
     - +0.075
     - 40.81 (limit 57.4)

.. code-block:: text

   SIGNOFF PASS feq_band: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS feq_band_35b: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS kowmung_feq: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS feq_band_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kowmung_feq_eco2: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS kowmung_feq_35b: 31 passed; not applicable: rebuilt, faults, record

The 17a figures equal those of ``make-signoff-8``. ``--record`` rewrote
one row of ``runs/signoff.csv``: the derivative's rows had been renewed
on the same layouts before the run, and the top's power among them was
taken from a run without the partition's whole run beside it, so it held
the top's own cells alone (2.316 mW); the run wrote the block's 40.811
mW. ``lock`` passed in both derivative runs, with the locked files
beside the clone, and ``signoff lock`` in the working tree passed on the
same files (``LOCK PASS``, 59 files).

Own checks, hand-off and clock report
-------------------------------------

The own checks passed on both products (``own checks: 9 passed`` for
17a, for the 2.1 change and for the derivative), ``own-masks``,
``check-handoff``, ``check-handoff-2.1`` and the derivative's floorplan
check passed. The derivative's figures:

.. code-block:: text

   func   slow        0.559      0.000      0.212      0.000
   func   fast        3.673      0.000      0.075      0.000
   shift  slow        2.359      0.000      0.212      0.000
   shift  fast        7.078      0.000      0.075      0.000
   access_in      6.0   5.92  u_band3       3.7   0.44  u_band2  3.35 u_band3  0.96 u_band0
   report_in      6.0   5.30  u_band1       3.7   0.40  u_band2  4.02 u_band1  1.25 u_band2
   flat budget: all 24 shares of the top within their budgets
   idle power: 12.33 % of active, limit 15 %
   scan: kowmung_feq_35b flops: 10079 on chains of 10079 (1271 of its own, 8808 in its partitions), 129 other sequential cells excluded
   antenna: PASS, worst ratio 169.76 of 200, every ratio within 90% of its limit
   ir share: block 0.083 % of the rail, share 1.0 %
   spares: farthest logic cell _16024_ at (924.7, 376.1) um, 178.4 um from island 19 (limit 200 um)
   spares: farthest logic cell u_merge.gen_station[0].lane[7]$_DFF_P_ at (2964.2, 4401.8) um, 192.6 um from island 133 (limit 200 um)
   check_bus_plan: all passed

``check-handoff-35b`` failed, and ``make signoff`` stopped there with
exit 2, before its last step, the clock report. The views' timing read
back within 0.013 ns of flat timing at slow, 0.010 ns at typical and
0.009 ns at fast in both modes, but:

.. code-block:: text

   check-handoff: FAIL, scan_in[0] setup in func at slow: flat none, model 2.3851
   clock report slow: clk against release_3.0.1_clock.txt on the views parasitics: earliest +0.500, latest +0.652, mean +0.676 ns, limit 0.10 ns
   clock report slow: hclk against release_3.0.1_clock.txt on the views parasitics: earliest +1.412, latest +1.454, mean +1.444 ns, limit 0.10 ns

* The clock arrivals of both levels lie outside the tolerance of 3.0.1
  (review row P4).
* ``scan_in[0]``, ``[2]``, ``[4]`` and ``[6]`` have no setup or hold
  check in flat timing in ``func``: each feeds chain 0 of a partition,
  which starts at the spare flop ``spare_00_flop0``, and the spare gate
  holds that flop's clock still while ``test_mode`` is low. The top's
  timing model, one Liberty a corner for both modes, keeps the arcs of
  ``shift`` at those ports, so in ``func`` it times a check that the
  layout does not have: pessimistic, never optimistic.

``make clock-report-35b`` ran afterwards from the working tree on this
run's sign-off runs and partition views (``build/clock_35b_ms9``), with
every level and corner reported:

.. code-block:: text

   clock report feq_band_35b slow: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.386, latest +0.367, mean +0.358 ns, limit 0.10 ns
   clock report feq_band_35b fast: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.151, latest +0.136, mean +0.140 ns, limit 0.05 ns
   clock report kowmung_feq_35b slow: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.349, latest +0.518, mean +0.537 ns, limit 0.10 ns
   clock report kowmung_feq_35b slow: hclk against release_3.0.1_clock.txt on the signoff parasitics: earliest +1.399, latest +1.444, mean +1.433 ns, limit 0.10 ns
   clock report kowmung_feq_35b fast: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.037, latest +0.121, mean +0.085 ns, limit 0.05 ns
   clock report kowmung_feq_35b fast: hclk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.515, latest +0.553, mean +0.544 ns, limit 0.05 ns

``make gate-enable-35b`` on the partition's run of ``make-signoff-9``
passed (setup +2.507 ns at slow and hold +0.141 ns at fast at worst).

Release bars
------------

``signoff run --release`` then ran in the clone on the layouts of this
run, each with an output folder of its own:

.. code-block:: text

   SIGNOFF PASS feq_band_35b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS kowmung_feq_35b: 32 passed; not applicable: rebuilt, faults

``record`` passed in both, against the rows that this run wrote.

Layouts
-------

The partition holds 51 spare islands and 21,499 placed cells at 52.6%, 23
clock gates with the spare gate, and 15,929 logic cells; the top holds
151 islands and 6,555 placed cells, 25 clock gates with the spare gate,
and 1,780 logic cells. The stage power report on the same layouts (run
``power-31r``, ``runs/power-35b.rst``) lies within 0.4% of the sign-off's
power.

Not run here: the kit's density rules, as before.
