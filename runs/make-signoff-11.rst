make-signoff-11: both products from a clean checkout, release 3.1
=================================================================

``make -k -j3 signoff SIGNOFF_ARGS="-j 5 --record"`` ran on a clean clone
of commit 4cfd573 with an empty home folder and the locked files beside
it, and ended in 5,346 s. The 17a chain and the derivative's chain ran
side by side, every layout stage at 8 threads, as ``make`` sets them.
Both 17a levels were rebuilt to the checksums of release 2.0 (the
metal-only stage's start reports each final DEF and GDS as the released
one), and the 2.1 change was applied on them. The commit differs from
75f328b, the layouts of ``make-signoff-9``, in two flow changes of the
derivative: the chains' heads are kept off the spare flops, and the top's
budget repair bounds the paths into the partitions' inputs as well
(``runs/make-signoff-10.rst``).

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
     - +0.572
     - +0.086
     - 9.62 (limit 13.2)
   * - ``kowmung_feq_35b``
     - SIGNOFF PASS
     - +1.804
     - +0.089
     - 40.75 (limit 57.4)

.. code-block:: text

   SIGNOFF PASS feq_band: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS feq_band_35b: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS kowmung_feq: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS feq_band_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kowmung_feq_eco2: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS kowmung_feq_35b: 31 passed; not applicable: rebuilt, faults, record

The 17a figures equal those of ``make-signoff-9``. ``--record`` rewrote
the derivative's rows of ``runs/signoff.csv`` with this run's figures.
The partition draws 9.619 mW, 38.1% less than the 15.531 mW of 3.0.1,
and the block 40.755 mW, 39.6% less than 67.51 mW: 4 x 9.619 mW and
2.278 mW in the top's own cells (sequential 0.801, clock 1.264,
combinational 0.214 mW).

Own checks, hand-off and clock report
-------------------------------------

The own checks passed on both products (``own checks: 9 passed`` for
17a, for the 2.1 change and for the derivative), ``own-masks``,
``check-handoff``, ``check-handoff-2.1`` and the derivative's floorplan
check passed. The derivative's figures:

.. code-block:: text

   func   slow        0.572      0.000      0.205      0.000
   func   fast        3.646      0.000      0.086      0.000
   shift  slow        2.097      0.000      0.205      0.000
   shift  fast        6.707      0.000      0.086      0.000
   access_in      6.0   5.35  u_band3       3.7   0.68  u_band0  3.95 u_band3  1.09 u_band1
   report_in      6.0   4.89  u_band0       3.7   0.37  u_band2  4.48 u_band0  1.15 u_band2
   flat budget: all 24 shares of the top within their budgets
   idle power: 12.66 % of active, limit 15 %
   scan: kowmung_feq_35b flops: 10076 on chains of 10076 (1268 of its own, 8808 in its partitions), 129 other sequential cells excluded
   antenna: PASS, worst ratio 169.61 of 200, every ratio within 90% of its limit
   ir share: block 0.073 % of the rail, share 1.0 %
   spares: farthest logic cell _16024_ at (924.7, 376.1) um, 178.4 um from island 19 (limit 200 um)
   spares: farthest logic cell u_merge.gen_station[0].lane[9]$_DFF_P__3370 at (2963.0, 4394.2) um, 189.4 um from island 130 (limit 200 um)
   check_bus_plan: all passed

``check-handoff-35b`` failed on the clock arrivals alone, and ``make
signoff`` stopped there with exit 2, before its last step, the clock
report. Every port that the model times has a check in flat timing, and
the views read back within 0.011 ns at slow, 0.010 ns at typical and
0.008 ns at fast in both modes:

.. code-block:: text

   check-handoff: func at slow, 402 ports, the model within 0.011 ns of flat timing (scan_out[2] setup), limit 0.025 ns
   check-handoff: shift at fast, 402 ports, the model within 0.008 ns of flat timing (hrdata[18] setup), limit 0.025 ns
   clock report slow: clk against release_3.0.1_clock.txt on the views parasitics: earliest +0.419, latest +0.383, mean +0.393 ns, limit 0.10 ns
   clock report slow: hclk against release_3.0.1_clock.txt on the views parasitics: earliest +0.574, latest +0.747, mean +0.726 ns, limit 0.10 ns

The model's check of ``rst_n`` reads 3.989 ns pessimistic against flat
timing in ``func`` at slow (4.099 ns on the layouts of
``make-signoff-10``, 0.591 ns in ``shift``): as in 17a
(``runs/handoff-2.rst``), the model's worst reset check in ``func`` comes
from the bypass paths into the partitions, which flat timing meets only
in ``shift``.

``make clock-report-35b`` ran afterwards in the clone on this run's
sign-off runs and partition views, and failed on every level and corner:

.. code-block:: text

   clock report feq_band_35b slow: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.403, latest +0.378, mean +0.363 ns, limit 0.10 ns
   clock report feq_band_35b fast: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.156, latest +0.140, mean +0.142 ns, limit 0.05 ns
   clock report kowmung_feq_35b slow: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.678, latest +0.815, mean +0.873 ns, limit 0.10 ns
   clock report kowmung_feq_35b slow: hclk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.561, latest +0.737, mean +0.715 ns, limit 0.10 ns
   clock report kowmung_feq_35b fast: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.182, latest +0.275, mean +0.239 ns, limit 0.05 ns
   clock report kowmung_feq_35b fast: hclk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.208, latest +0.288, mean +0.277 ns, limit 0.05 ns

Against ``make-signoff-9`` the partition's arrivals moved by 0.005 ns,
``hclk`` came 0.72 ns earlier at the top at slow and ``clk`` 0.34 ns
later: the top's tree now delays the partitions' clock pins to 1.75 to
1.93 ns at slow, and its own registers follow the partitions'.

``make gate-enable-35b`` on the partition's run passed (setup +2.496 ns
at slow and hold +0.149 ns at fast at worst).

Release bars
------------

``signoff run --release`` then ran in the clone on the layouts of this
run, each with an output folder of its own:

.. code-block:: text

   SIGNOFF PASS feq_band_35b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS kowmung_feq_35b: 32 passed; not applicable: rebuilt, faults

``record`` passed in both, against the rows that this run wrote, and
``signoff lock`` in the working tree passed on the locked files
(``LOCK PASS``, 59 files).

Layouts
-------

The partition holds 51 spare islands and 21,451 placed cells at 52.5%,
23 clock gates with the spare gate, and 15,929 logic cells; the top
holds 148 islands and 7,128 placed cells, 25 clock gates with the spare
gate, and 1,780 logic cells. The stage power report on the same layouts
(run ``power-31f``, ``runs/power-35b.rst``) lies within 0.4% of the
sign-off's power.

Not run here: the kit's density rules, as before.
