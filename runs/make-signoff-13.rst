make-signoff-13: both products from a clean checkout, release 3.1.1 as a metal-only change
==========================================================================================

``make -k -j2 signoff SIGNOFF_ARGS="-j 5 --record"`` ran on a clean clone
of commit bf86f58 with an empty home folder and the locked files beside
it, and ended in 5,295 s, beside a CI run of the same commit. The 17a chain
and the derivative's chain ran side by side, every layout stage at 8
threads, as ``make`` sets them.

The 17a layouts came out equal byte for byte to those of
``make-signoff-12`` (release 2.1.1), and the 17a partition's final DEF and
GDS matched the checksums of release 2.0. The derivative's partition and
the 3.1 top that the head's source builds matched the checksums of
release 3.1, which the change's start checks before it binds anything.
The change then gave the same binding and the same final DEF as in the
working tree (``runs/metal-35b.rst``): one pin moved, two nets routed
again, no cell added, removed, resized or moved.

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
     - +2.156
     - +0.106
     - 35.88
   * - ``feq_band_35b``
     - SIGNOFF PASS
     - +0.572
     - +0.086
     - 9.62 (limit 13.2)
   * - ``kowmung_feq_35b``
     - SIGNOFF PASS
     - +1.804 (first layout of 3.1.1: +1.326)
     - +0.089 (+0.070)
     - 40.75 (limit 57.4)

.. code-block:: text

   SIGNOFF PASS feq_band: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS feq_band_35b: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS kowmung_feq: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS kowmung_feq_35b: 32 passed; not applicable: rebuilt, record

The 35b top's ``frozen`` check held ports, pins, pin order, outline, base
layers and clock trees to the routed 3.1 top, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 2. Its ``faults`` check refused the copy with the
moved pin back on its 3.1 net, and the partition's refused the capture on
the first edge, planted in the patched copy of the source as well. Every
figure of the 35b top equals that of release 3.1 in ``make-signoff-11``:
setup, hold, power (2.28 mW in the top's own cells), 0.040% of static
drop, 70,302 um of wire on TopMetal1 and a port skew of 0.296 ns.
``--record`` rewrote the rows of the four configurations in
``runs/signoff.csv``, where only those of ``kowmung_feq_35b`` changed.

The steps after the sign-off:

.. code-block:: text

   partition: final DEF and GDS those of release 2.0: passed
   reset crossing kowmung_feq_35b: 80 hclk flops and 2 hclk clock gates, 0 reached by the main reset: passed
   test-change-35b: refused as expected
   own checks: 9 passed                      (17a)
   idle power: 12.66 % of active, limit 15 %
   antenna: PASS, worst ratio 169.61 of 200, every ratio within 90% of its limit
   ir share: block 0.073 % of the rail, share 1.0 %
   own checks: 9 passed                      (35b)
   check-handoff: func at slow, 402 ports, the model within 0.011 ns of flat timing (scan_out[2] setup), limit 0.025 ns
   check-handoff: FAIL

The 17a read-back passed. The derivative's read-back held its views
within 0.011 ns of flat timing at slow, 0.010 ns at typical and 0.008 ns
at fast in both modes, and failed on the clock arrivals of release 3.0.1
alone, so ``make signoff`` stopped there with exit 2. ``make
clock-report-35b`` then ran in the clone on the same layouts:

.. code-block:: text

   clock report kowmung_feq_35b slow: clk insertion 3.323 to 3.877 ns, mean arrival 3.665 ns at 1188 registers
   clock report kowmung_feq_35b slow: hclk insertion 1.618 to 1.823 ns, mean arrival 1.790 ns at 80 registers
   clock report kowmung_feq_35b slow: clk mean 3.665 ns, no later than the listed 3.665 ns
   clock report kowmung_feq_35b slow: hclk mean 1.790 ns, no later than the listed 1.790 ns
   clock report kowmung_feq_35b fast: clk mean 1.504 ns, no later than the listed 1.504 ns
   clock report kowmung_feq_35b fast: hclk mean 0.718 ns, no later than the listed 0.718 ns
   clock report kowmung_feq_35b slow: clk against release_3.0.1_clock.txt on the signoff parasitics: earliest +0.678, latest +0.815, mean +0.873 ns, limit 0.10 ns

It failed on the tolerance of release 3.0.1 at both levels and corners,
by the amounts of ``make-signoff-11``, and no mean arrival was later than
the figure that release 3.1 lists.

Release bars
------------

``signoff run --release`` then ran in the clone on the layouts of this
run, each configuration with an output folder of its own
(``build/release13``):

.. code-block:: text

   SIGNOFF PASS feq_band_35b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS kowmung_feq_35b: 33 passed; not applicable: rebuilt

The 17a configurations were not run with ``--release`` again, since their
layouts are those of ``make-signoff-12``, which passed the release bars.

``make gate-enable-35b`` on the partition's run passed (setup +2.496 ns
at slow and hold +0.149 ns at fast at worst, as in ``make-signoff-11``).
CI (``.ci/run`` on a clean clone of bf86f58, empty home folder) passed in
952 s. The sign-off's mutant check left the six survivors of
``make-signoff-11`` and ``make-signoff-12``, four at the top and two in
the partition. Not run here: ``make probe-mutants-35b``, whose mutants
touch no line that the change moves.
