metal-35b: release 3.1.1 as a change in the metal layers of the 3.1 top
========================================================================

Release 3.1.1 first laid the 35b top out again around the reset mend
(``make-signoff-12``). The new clock trees reached the top's registers
later than those of release 3.1, whose arrivals the chip had been
balanced to, although the mend touches no clock: the placement moved with
the netlist, and the trees with the placement. The top's registers
follow the partitions' clock pins, which the top's tree reached at 2.10
to 2.19 ns at slow in place of 1.75 to 1.93 ns.

The fix keeps the routed top of release 3.1 and makes the mend in its
metal layers. The head's source of the 35b top is that of release 3.1
again, and ``eco/reset_crossing_35b.patch`` carries the mend. A build of
the head gave the final DEF and GDS of both 35b levels equal byte for
byte to those of a clean checkout of commit 4cfd573, whose checksums
``make release-checksums`` wrote to
``flow/kowmung_feq_35b/release_3.1_layout.sha256`` and
``flow/feq_band_35b/release_3.1_layout.sha256``. The change's start
refuses any other base.

The change copies and patches the source, synthesizes the copy and
compares it with the routed 3.1 netlist endpoint by endpoint. Only the
reset pins of the four synchronizer flops changed, each to the constant
1. A chain of ten buffers carried the main reset to those four pins and
to nothing else, so the binding ties the chain's first input to the
nearest spare tie-high net instead, and no cell is left without a load:

.. code-block:: text

   binding: 4 changed endpoints, 2983 endpoints gone, 0 new registers
   binding: net4612: every load goes to 1, so the input of its driver load_slew4627 moves instead
   binding: load load_slew4632/A moved from net6877 to spare_75_tiehi0_net of island 75, 135 um away
   binding: self-check: every endpoint of the bound netlist proved equal to the patched synthesis
   metal: 0 spares bound, 1 pins moved, 0 new nets
   route: 2 nets to route again
   route: 6490 nets held
   metal: cells added 0, removed 0, resized 0, moved 0
   metal: final    worst setup slack 1.475 ns at slow, worst hold slack 0.093 ns at fast
   antenna: PASS, worst ratio 169.61 of 200, every ratio within 90% of its limit

The "endpoints gone" are the spare cells and scan ports of the routed
netlist, which synthesis does not have. The stage ran twice on the same
inputs and wrote the same DEF. With the tied pin moved to a spare tie-low
net instead, the binding's self-check refused the copy
(``make test-change-35b``); with the moved pin put back on its 3.1 net,
the sign-off's ``equiv`` must fail (the ``change_left_out`` fault of
``kowmung_feq_35b``).

Sign-off of the change in the working tree, both 35b configurations run
alone (``signoff run``, 5 jobs), then the clock report on their layouts:

.. list-table::
   :header-rows: 1

   * - Mean arrival at the top's registers, sign-off parasitics
     - 3.0.1 (``make-signoff-8``)
     - 3.1 (``make-signoff-11``)
     - 3.1.1 laid out again (``make-signoff-12``)
     - 3.1.1 as the metal change
   * - ``clk``, slow / fast
     - 2.792 / 1.265 ns
     - 3.665 / 1.504 ns
     - 3.900 / 1.617 ns
     - 3.665 / 1.504 ns
   * - ``hclk``, slow / fast
     - 1.075 / 0.441 ns
     - 1.790 / 0.718 ns
     - 2.203 / 0.846 ns
     - 1.790 / 0.718 ns

.. code-block:: text

   clock report kowmung_feq_35b slow: clk mean 3.665 ns, no later than the listed 3.665 ns
   clock report kowmung_feq_35b slow: hclk mean 1.790 ns, no later than the listed 1.790 ns
   clock report kowmung_feq_35b fast: clk mean 1.504 ns, no later than the listed 1.504 ns
   clock report kowmung_feq_35b fast: hclk mean 0.718 ns, no later than the listed 0.718 ns

On the layouts of ``make-signoff-12`` the same report fails on both
clocks at both corners (``clk`` mean 3.900 ns later than the listed
3.665 ns at slow). The comparison with release 3.0.1 fails as it did in
3.1, by the same amounts, and stays open.

The partition's run and the top's ran side by side, so the top's run
read no report of the partition and failed ``lvs`` on the partition
alone; ``make-signoff-13`` judged them in order and gave SIGNOFF PASS at
both levels. Not run here: the
release bars and the 17a configurations, whose layouts this change leaves
as they were.
