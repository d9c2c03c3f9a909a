Partition views on the sign-off's parasitics
============================================

The 35b partition's views, those of the top's flow and those of the
hand-off, are now timed on the parasitics of the sign-off's
``parasitics`` check instead of the flow's own extraction. A make step
runs that check alone on the partition's final DEF
(``build/feq_band_35b/signoff_parasitics``) ahead of the views. It took
35 to 40 s and reads the DEF alone. It writes the slow, typical and fast
SPEF with the capacitance scaled by 1.12, 1.0 and 0.88, the scales that
the flow's views used. The views stop on a warning of the timer in
reading them and on any loaded net that they leave without parasitics.
The 17a partition's views, rebuilt from the 2.0 layout with the changed
stage script, are byte for byte those of ``make-signoff-8``.

Every run below reads the layouts of ``make-signoff-8`` (commit 04afb21).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
   * - ``views-35b-1``
     - ``make check-handoff-35b`` with the partition's views and hand-off from the sign-off's parasitics
   * - ``views-35b-2``
     - ``make clock-reference-35b``, which wrote ``flow/kowmung_feq_35b/release_3.0.1_clock.txt``
   * - ``views-35b-3``
     - ``make clock-report-35b`` on the sign-off runs, with the new partition views
   * - ``views-35b-4``
     - ``make test-own-checks PRODUCT=35b`` on the sign-off runs, whose last case reads the table with the top's mean
       ``clk`` arrival at fast moved by 0.06 ns

Read-back
---------

The top's timing model stays within the bound and comes slightly closer
to flat timing:

.. list-table::
   :header-rows: 1

   * - Partition views
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - flow's extraction, ``make-signoff-8``
     - 0.016
     - 0.014
     - 0.012
   * - sign-off's parasitics, ``views-35b-1``
     - 0.015
     - 0.013
     - 0.012

The worst end is ``scan_in[5]`` setup in both modes at every corner. The
partition alone on its views now reads the sign-off's own figures, setup
+1.139 ns at slow and hold +0.075 ns at fast in ``func``, where the flow's
extraction read +1.040 and +0.079 ns.

Flat timing of the top's ports on the views moved by at most 0.036 ns in
hold, all of it on the scan inputs (``scan_in[6]`` at fast, 0.1914 to
0.1553 ns), and by at most 0.033 ns in setup. The worst port hold slack
stays 0.0856 ns at fast and 0.1801 ns at slow. The gaps of up to 0.110 ns
in hold that ``handoff-35b`` found lie in the top's parasitics, which
still come from the flow's extraction.

Clock arrivals
--------------

The clock report gives, for each clock, the earliest and latest arrival
at the block's registers (at the top each partition's registers count as
its ``clk`` pin plus the earliest or latest insertion delay of its view)
and the mean arrival at the level's own registers. The release table
holds these at slow and fast on two sets of parasitics: the sign-off
runs' (``signoff``) and the final layouts with the hand-off views'
(``views``). ``make clock-report-35b`` compares the first set and ``make
check-handoff-35b`` the second, each failing outside 0.10 ns at slow and
0.05 ns at fast. The mean arrivals of ``make-signoff-8`` read 2.792 and
1.265 ns for ``clk`` and 1.075 and 0.441 ns for ``hclk``, as the
integration notes give them.

.. list-table:: ``clk`` at the registers of the top, fast (ns)
   :header-rows: 1

   * - Parasitics and partition views
     - Earliest
     - Latest
     - Mean
   * - sign-off's, 3.0.1 views (``views-35b-2``)
     - 1.173
     - 1.329
     - 1.265
   * - sign-off's, new views (``views-35b-3``)
     - 1.198
     - 1.368
     - 1.265
   * - hand-off's, 3.0.1 views (``views-35b-2``)
     - 1.034
     - 1.175
     - 1.089
   * - hand-off's, new views (``views-35b-1``)
     - 1.034
     - 1.226
     - 1.089

``views-35b-3`` passed. ``views-35b-1`` passed every timing bound and
failed on the clock at fast:

.. code-block:: text

   clock report fast: FAIL, clk latest 1.226 ns against 1.175 ns of the release, limit 0.05 ns
   check-handoff: FAIL, the clock of kowmung_feq_35b at fast, see build/handoff_35b_check/clock-kowmung_feq_35b-fast.log

The layout is that of 3.0.1, so the miss comes from the views alone. On
the sign-off's parasitics the partition's insertion delay at the pin's
slew rises from 0.645 to 0.695 ns at fast (1.550 to 1.557 ns at slow).
The partition's own report puts the mean arrival at its registers at
0.674 ns and the latest at 0.722 ns on the same parasitics, so the old
views read its clock early. The partition's figures on the new views stay
within bound, at +0.038 ns mean and +0.049 ns latest at fast.

The top's hand-off parasitics put ``clk`` at the top's registers 0.139 ns
earlier at slow and 0.176 ns earlier at fast than the sign-off's on the
same layout, more than either tolerance. Views of the top written from the
sign-off's parasitics would measure against the ``signoff`` rows, where
the new partition views pass (``views-35b-3``).

In ``views-35b-4`` every own check refused its bad input, the clock
report among them:

.. code-block:: text

   clock report fast: FAIL, clk mean 1.265 ns against 1.325 ns of the release, limit 0.05 ns
   test: clock report with the release's mean clk arrival at fast moved 0.06 ns: refused as expected
   test-own-checks: every check refused its bad input

Not checked
-----------

No whole sign-off ran. The top was not rebuilt on the new partition
views, and the top's own views still come from the flow's extraction.
The partition's timing models carry no power tables, so no Liberty power
changed.
