make-signoff-12: both products from a clean checkout, releases 2.1.1 and 3.1.1
===============================================================================

``make -k -j2 signoff SIGNOFF_ARGS="-j 5 --record"`` ran on a clean clone
of commit 9152eb1 with an empty home folder and the locked files beside
it, and ended in 6,307 s, its last half beside the release runs below
and a CI run on the same commit. The 17a chain and the derivative's chain ran
side by side, every layout stage at 8 threads, as ``make`` sets them.
Both tops were laid out again with the AHB slave's synchronizers of the
main domain taken off ``rst_n`` (``runs/reset-crossing.rst``), and the
17a top with ``TOPSTATUS.ARMLOST`` in its source. The partitions come from
unchanged sources: the 17a partition's final DEF and GDS matched the
checksums of release 2.0, and the derivative's partition gave the figures
of ``make-signoff-11`` again. A build of the same commit in the working
tree, run beforehand, gave final DEF and GDS files of all four levels
equal to these byte for byte.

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
     - +2.156 (2.1: +1.985)
     - +0.106 (2.1: +0.110)
     - 35.88
   * - ``feq_band_35b``
     - SIGNOFF PASS
     - +0.572
     - +0.086
     - 9.62 (limit 13.2)
   * - ``kowmung_feq_35b``
     - SIGNOFF PASS
     - +1.326 (3.1: +1.804)
     - +0.070 (3.1: +0.089)
     - 40.69 (limit 57.4)

.. code-block:: text

   SIGNOFF PASS feq_band: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS feq_band_35b: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS kowmung_feq: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS kowmung_feq_35b: 31 passed; not applicable: rebuilt, faults, record

``--record`` rewrote the rows of these four configurations in
``runs/signoff.csv``. Run without it, in the working tree, both tops
failed only ``record``, against the rows of releases 2.1 and 3.1: the
new layouts moved cell area, wire length and the endpoints under the
``rst_n`` bound by more than 2%, and the 35b top's setup slack by 0.48
ns. The crossing check of both tops passed with ``rst_n`` held to the
reset control (``to = ["u_reset.*"]``).

Own checks, hand-off and clock report
-------------------------------------

``check-partition-2.0`` and ``make reset-crossing`` passed, the own
checks passed on both products (``own checks: 9 passed`` each), and
``check-handoff`` and the derivative's floorplan check passed:

.. code-block:: text

   partition: final DEF and GDS those of release 2.0: passed
   reset crossing kowmung_feq: 79 hclk flops and 0 hclk clock gates, 0 reached by the main reset: passed
   reset crossing kowmung_feq_35b: 80 hclk flops and 2 hclk clock gates, 0 reached by the main reset: passed
   idle power: 11.07 % of active, limit 15 %                       (17a)
   idle power: 12.44 % of active, limit 15 %                       (35b)
   antenna: PASS, worst ratio 159.28 of 200, every ratio within 90% of its limit      (17a)
   antenna: PASS, worst ratio 167.74 of 200, every ratio within 90% of its limit      (35b)
   check-handoff: func at slow, 402 ports, the model within 0.020 ns of flat timing (scan_in[3] setup), limit 0.025 ns

Flat timing of the derivative, and the top's shares of the port budgets:

.. code-block:: text

   func   slow        0.572      0.000      0.205      0.000
   func   fast        3.595      0.000      0.070      0.000
   shift  slow        2.050      0.000      0.205      0.000
   shift  fast        6.598      0.000      0.070      0.000
   access_in      6.0   5.55  u_band3       3.7   0.47  u_band2  3.68 u_band3  0.90 u_band0
   report_in      6.0   4.79  u_band0       3.7   0.72  u_band0  4.18 u_band0  1.29 u_band1
   flat budget: all 24 shares of the top within their budgets

and of 17a (flat hold +0.011 ns at fast, against +0.006 ns in release 2.0):

.. code-block:: text

   func   slow        1.330      0.000      0.199      0.000
   func   fast        3.698      0.000      0.011      0.000
   shift  slow        2.660      0.000      0.199      0.000
   shift  fast        7.053      0.000      0.011      0.000
   access_out     6.0   4.73  u_band2       3.7   1.21  u_band0  3.82 u_band3  0.77 u_band1
   report_out     6.0   5.08  u_band3       3.7   1.34  u_band1  3.70 u_band3  1.17 u_band1

``check-handoff-35b`` failed on the clock arrivals alone, and ``make
signoff`` stopped there with exit 2, before its last step, the clock
report. The views read back within 0.012 ns at slow, 0.011 ns at typical
and 0.008 ns at fast in both modes. The model's check of ``rst_n`` in
``func`` at slow now reads 0.895 ns pessimistic against flat timing
(3.989 ns in ``make-signoff-11``), since ``rst_n`` no longer reaches
``hclk`` registers in ``func``.

``make clock-report-35b`` on the same layouts failed on every level and
corner. The partition's arrivals are those of 3.1; the new top's came
later than 3.1's (``clk`` 3.665 ns, ``hclk`` 1.790 ns at slow), with the
same flow and tree settings:

.. code-block:: text

   clock report feq_band_35b slow: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.403, latest +0.378, mean +0.363 ns, limit 0.10 ns
   clock report kowmung_feq_35b slow: clk insertion 3.484 to 4.180 ns, mean arrival 3.900 ns at 1194 registers
   clock report kowmung_feq_35b slow: hclk insertion 2.122 to 2.224 ns, mean arrival 2.203 ns at 80 registers
   clock report kowmung_feq_35b slow: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.839, latest +1.118, mean +1.108 ns, limit 0.10 ns
   clock report kowmung_feq_35b slow: hclk against release_3.0.1_clock.txt on the signoff parasitics: earliest +1.065, latest +1.138, mean +1.128 ns, limit 0.10 ns
   clock report kowmung_feq_35b fast: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.229, latest +0.424, mean +0.352 ns, limit 0.05 ns
   clock report kowmung_feq_35b fast: hclk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.367, latest +0.412, mean +0.405 ns, limit 0.05 ns

``make gate-enable-35b`` on the partition's run passed (setup +2.496 ns
at slow and hold +0.149 ns at fast at worst), as in 3.1.

Release bars
------------

``signoff run --release`` then ran in the clone on the layouts of this
run, all four side by side, each with an output folder of its own:

.. code-block:: text

   SIGNOFF PASS feq_band: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feq_band_35b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS kowmung_feq: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS kowmung_feq_35b: 32 passed; not applicable: rebuilt, faults

``record`` passed in all four, against the rows that this run wrote, and
``signoff lock`` in the working tree passed on the locked files
(``LOCK PASS``, 59 files). ``.ci/run`` on a clean clone of the same
commit, with an empty home folder, passed in 1,405 s.

Layouts
-------

The 17a top holds 91 spare islands with 819 spare gates and flops, none
in use, the farthest logic cell 185.5 um from one, and 9,752 flops on its
chains (1,176 of its own). The 35b top holds 154 islands, the farthest
logic cell 187.6 um from one, and 10,082 flops on its chains (1,274 of
its own). The mutant checks drew the same survivors as before (partition
28 and 93, top 3, 13, 19 and 23 in 35b; ``runs/mutants.rst`` for 17a).

Not run here: the kit's density rules, as before, and the metal-only flow
of release 2.1, whose base is the 2.0 top (commit 9be3730).
