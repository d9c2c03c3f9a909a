Power recovery of Kowmung-FEQ-35b (release 3.1)
===============================================

Release 3.1 must draw at least 15% less than release 3.0.1 in the
workload run of the locked bench: at most 13.2 mW for ``feq_band_35b``
(3.0.1: 15.53 mW) and 57.4 mW for ``kowmung_feq_35b`` (3.0.1: 67.51 mW,
four partitions and the top's own cells). Power is judged at the clock
stage with the stage power report (``make power-stage``) and on the
finished layouts with the sign-off's power check. Both read the typical
corner; the stage report takes the router's own extraction or placement
estimates, the sign-off its own parasitics.

Baseline
--------

The stage report on the 3.0.1 databases of ``make-signoff-8`` (run
``power-301``) lies within 0.35% of the sign-off's totals at the final
stage: 15.584 against 15.531 mW for the partition and 67.718 against
67.507 mW for the top. The difference comes from the extraction (the
clock tree reads 0.04 mW more on the router's), from the four-state
simulation, which counts no toggle in the time before the reset leaves X,
and from the top, where the report adds the four bands' own activity
while the sign-off takes band 0 four times.

.. list-table::
   :header-rows: 1

   * - 3.0.1, mW
     - Flops
     - Clock tree
     - Clock gates
     - SRAMs
     - Other
     - Total
     - Idle ratio
   * - partition, clock stage (``power-301``)
     - 6.581
     - 3.415
     - 0.013
     - 3.173
     - 2.543
     - 15.725
     - 7.72 %
   * - partition, final (sign-off, ``make-signoff-8``)
     - 6.526
     - 3.320
     -
     - 3.176
     - 2.509
     - 15.531
     - 12.39 % (block)
   * - top's own cells, clock stage (``power-301``)
     - 3.042
     - 2.228
     - 0.021
     -
     - 0.362
     - 5.653
     - 13.03 % (block)
   * - top's own cells, final (sign-off, ``make-signoff-8``)
     - 3.033
     - 2.165
     -
     - 
     - 0.184
     - 5.382
     - 

The sign-off gives flops, clock tree and other cells as its sequential,
clock and combinational figures; its clock figure holds the clock gates.

Release 3.1 by group
--------------------

The stage report on the 3.1 databases that ``make`` builds from commit
4cfd573, the layouts of ``make-signoff-11`` (run ``power-31f``, ``make
power-stage`` at the clock and final stages of both levels), beside the
baseline's rows:

.. list-table::
   :header-rows: 1

   * - mW
     - Flops
     - Clock tree
     - Clock gates
     - SRAMs
     - Other
     - Total
     - Idle ratio
   * - partition, clock stage, 3.0.1 (``power-301``)
     - 6.581
     - 3.415
     - 0.013
     - 3.173
     - 2.543
     - 15.725
     - 7.72 %
   * - partition, clock stage, 3.1 (``power-31f``)
     - 2.524
     - 1.452
     - 0.053
     - 3.144
     - 2.581
     - 9.754
     - 6.79 %
   * - partition, final, 3.1 (``power-31f``)
     - 2.468
     - 1.463
     - 0.053
     - 3.144
     - 2.520
     - 9.649
     - 6.85 %
   * - top's own cells, clock stage, 3.0.1 (``power-301``)
     - 3.042
     - 2.228
     - 0.021
     -
     - 0.362
     - 5.653
     - 13.03 % (block)
   * - top's own cells, clock stage, 3.1 (``power-31f``)
     - 0.790
     - 1.328
     - 0.048
     -
     - 0.313
     - 2.479
     - 13.21 % (block)
   * - top's own cells, final, 3.1 (``power-31f``)
     - 0.754
     - 1.189
     - 0.047
     -
     - 0.285
     - 2.275
     - 12.65 % (block)

At the final stage the report lies within 0.4% of the sign-off's figures
on the same layouts (9.649 against 9.619 mW for the partition, 40.819
against 40.755 mW for the block). Run ``power-31r`` had given the same
rows within 0.06 mW on the layouts of ``make-signoff-9``. The
partition's idle ratio alone is the standard cells' idle power over their
active power in that level; the block's takes the four partitions and the
top together. In the top, the
report packer draws more in the idle window (1.25 mW) than in the active
one (0.04 mW), since the report drains between symbols.

Steps on the partition
----------------------

Each step was taken through the whole flow and judged by the sign-off's
power check on its final layout (runs ``band31-1`` to ``band31-7``, each
a ``signoff run --only power,slack,clocks`` on the step's layout).

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Sequential
     - Clock
     - Combinational
     - SRAMs
     - Total, mW
     - Setup / hold, ns
     - ``clk`` arrival at slow, ns
   * - ``make-signoff-8``
     - 3.0.1
     - 6.526
     - 3.320
     - 2.509
     - 3.176
     - 15.531
     - 1.139 / 0.075
     - 1.555
   * - ``band31-1``
     - register gates behind the root gates, registers without their
       enables
     - 2.862
     - 1.572
     - 2.158
     - 3.147
     - 9.739
     - 0.619 / 0.085
     - 1.971
   * - ``band31-2``
     - the same with the enables kept for test mode
     - 2.666
     - 1.643
     - 2.491
     - 3.147
     - 9.947
     - 0.872 / 0.090
     - 1.889
   * - ``band31-3``
     - register gates on ``clk`` with the root gate's enable in theirs
     - 2.667
     - 1.607
     - 2.502
     - 3.147
     - 9.924
     - 1.013 / 0.092
     - 1.682
   * - ``band31-5``
     - complex multiplier held in the phases whose results nothing takes
     - 2.495
     - 1.670
     - 2.510
     - 3.147
     - 9.821
     - 1.022 / 0.083
     -
   * - ``band31-6``
     - spare flops behind their test-only gate
     - 2.450
     - 1.631
     - 2.526
     - 3.147
     - 9.755
     - 0.821 / 0.096
     -
   * - ``band31-7``
     - power recovery of the ECO stage down to 0.5 ns of setup
     - 2.449
     - 1.631
     - 2.510
     - 3.147
     - 9.738
     - 0.605 / 0.096
     -
   * - ``make-signoff-9``
     - release 3.1: the register gates behind the root gates again, with
       the steps of ``band31-5`` to ``band31-7``
     - 2.467
     - 1.499
     - 2.511
     - 3.147
     - 9.624
     - 0.559 / 0.085
     - 1.915
   * - ``make-signoff-11``
     - release 3.1: as ``make-signoff-9``, with the chains' heads kept
       off the spare flops
     - 2.468
     - 1.501
     - 2.503
     - 3.147
     - 9.619
     - 0.572 / 0.086
     - 1.918

``band31-4`` was the frozen-outline check of the ``band31-3`` layout,
whose figures it repeated. The steps ahead of ``band31-1`` gate the
tone, access and report data registers from their pins, which the first
run already holds. The register gates took 5.6 mW, most of it in the
flops' clock pins (6.53 to 2.86 mW) and in the clock buffers behind the
gates (3.32 to 1.57 mW). Keeping the enables that test mode needs cost
0.2 mW. Taking the gates off the root gates' branches cost nothing and
brought ``clk`` 0.21 ns earlier. The multiplier's gates saved 0.10 mW,
the spare gate 0.07 mW and the power recovery 0.017 mW.

With the gates taken from ``clk`` (``band31-3`` to ``band31-7``), the
free-running tree stayed in every cluster of the partition, and the
block's idle ratio came out at 16.16% on the sign-off's parasitics of
``band31-7`` and ``top31-4`` (own check ``own-power``), over its limit of
15%. Release 3.1 therefore puts the register gates behind the root gates
again, as in ``band31-2``, with the later steps kept: the clock tree then
stops in the idle window behind the closed root gates, the partition's
clock power falls from 1.631 to 1.499 mW, and the idle ratio is 12.33%
(``make-signoff-9``), against 12.39% for 3.0.1. ``clk`` reaches the
partition's registers 0.23 ns later at slow than with the gates on
``clk``.

At the clock stage the stage report gives 9.883 mW for the partition of
``band31-6`` (flops 2.505, clock tree 1.597, clock gates 0.062, SRAMs
3.144, other 2.574; idle ratio 9.36 %, run ``power-31``). Inferred
gates gave 11.716 mW there (``runs/clock-gates-35b.rst``).

Steps on the top
----------------

The top's own cells were judged the same way, on layouts built on the
partition of each time (runs ``top31-1`` to ``top31-7``). The sign-off's
power of a top run without a whole partition run beside it holds the top's
own cells alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Sequential
     - Clock
     - Combinational
     - Own cells, mW
     - Setup / hold, ns
   * - ``make-signoff-8``
     - 3.0.1
     - 3.033
     - 2.165
     - 0.184
     - 5.382
     - 2.274 / 0.071
   * - ``top31-1``
     - gates on the input data, the packer's read path, return register
       and FIFO words, the hub's and AHB slave's registers; spare gate at
       its flops' mean place
     - 0.795
     - 1.307
     - 0.190
     - 2.292
     - 1.820 / 0.019
   * - ``top31-2``
     - spare branch built after the functional trees
     - 0.796
     - 1.591
     - 0.172
     - 2.558
     - 1.670 / 0.034
   * - ``top31-3``
     - power recovery in the ECO stage, with the port shares bounded
     - 0.798
     - 1.615
     - 0.206
     - 2.619
     - 0.352 / 0.088
   * - ``top31-4``
     - no power recovery
     - 0.798
     - 1.615
     - 0.217
     - 2.630
     - 1.619 / 0.088
   * - ``top31-7``
     - spare branch balanced with the functional trees again
     - 0.798
     - 1.160
     - 0.198
     - 2.155
     - 1.281 / 0.097
   * - ``make-signoff-9``
     - release 3.1, the ``top31-7`` top on the partition of release 3.1
     - 0.800
     - 1.335
     - 0.181
     - 2.316
     - 2.034 / 0.075
   * - ``make-signoff-11``
     - release 3.1: as ``make-signoff-9``, with the paths into the
       partitions' inputs bounded in the budget repair
     - 0.801
     - 1.264
     - 0.214
     - 2.278
     - 1.804 / 0.089

``top31-3`` and ``top31-4`` were built on the partition of ``band31-7``,
the others on earlier partitions. In release 3.1 the partition's
registers take ``clk`` later, and the top balances its own registers to
the partitions' clock pins, so its tree is deeper than in ``top31-7``
and draws 0.175 mW more.

The block draws 4 x 9.619 + 2.278 = 40.75 mW in ``make-signoff-11``,
39.6% less than the 67.51 mW of 3.0.1; the partition draws 38.1% less
(``make-signoff-9``: 40.81 mW and 9.624 mW).

Idle ratio
----------

The idle ratio is the project's own measure (``own-power``): the
standard cells' power in the idle window over that in the active
window, at the typical corner, on the sign-off's parasitics of both
levels. It was measured on the layouts below; the other steps were
judged on their power alone.

.. list-table::
   :header-rows: 1

   * - Layouts
     - Idle ratio
   * - 3.0.1 (``make-signoff-8``)
     - 12.39%
   * - register gates on ``clk`` (``band31-7``, ``top31-4``)
     - 16.16%
   * - release 3.1 (``make-signoff-9``)
     - 12.33%
   * - release 3.1 (``make-signoff-11``)
     - 12.66%

At the clock stage the stage report gives 7.72% for the 3.0.1 partition
alone and 9.36% for that of ``band31-6`` (run ``power-31``).

Tried and not kept
------------------

* Gates inferred by synthesis (``runs/clock-gates-35b.rst``): 1.8 mW
  more at the clock stage, and the sign-off's ``rtl`` and ``equiv``
  checks fail once their test enable is on ``test_mode``.
* Register gates taken from ``clk`` with their root gate's enable in
  their own (``band31-3`` to ``band31-7``): ``clk`` came 0.21 ns earlier
  than behind the root gates, but the idle ratio rose to 16.16%.
* The top's spare branch built apart from the functional trees: at the
  clock stage the top's registers took ``clk`` about 0.4 ns earlier, but
  on the sign-off's parasitics ``clk`` moved only 0.05 ns at slow, came
  0.09 ns later at fast, and the clock drew 0.27 mW more (``top31-2``).
* Power recovery at the top: 0.011 mW saved, setup down to 0.35 ns
  (``top31-3``). The recovery runs at the partition alone.
* The AHB slave's two gates taken out again (run ``top31-8``, on the
  partition of release 3.1), since they serve 64 of the 80 ``hclk`` flops
  and save about 0.15 mW, while ``hclk`` reaches the top's registers
  1.43 ns later at slow than in 3.0.1. In release 3.1 the ``hclk`` tree
  runs through eleven cells: the five buffers of the run from the pin to
  the slave, three buffers ahead of each gate, the gate and two buffers
  behind it, and the free flops take four delay buffers to match. Without
  the gates the tree came back to seven cells, but the top's layout
  changed with its netlist: the flow's last
  setup slack fell from +1.100 to -0.101 ns, with the maximum-delay paths
  from ``test_mode`` to the slave's first synchronizer stage and from
  ``rst_n`` to the report's reset pins up to 1.23 ns short before the ECO
  stage, paths that the late ``hclk`` and the placement of release 3.1
  had met. The gates stay, and ``hclk`` is listed with ``clk`` as open.
* The tree builder's option that keeps one tree from waiting for another
  at the top gave the same tree.
* Register gates copied to their leaf clusters, so that a gate takes the
  place of the tree's last buffer (run ``clone-31``, the clock stage alone
  on the placement of ``make-signoff-10``'s partition, 4 threads,
  placement estimate). Each register gate was split by location into
  groups of at most eight flops, 236 copies in all, and trees were built
  on ``clk`` and the root gates' branches only. The router's own options
  to copy clock gates and to mark them as leaves left the tree as it was.

  .. list-table::
     :header-rows: 1

     * - Tree
       - Mean ``clk`` arrival at slow
       - Spread
       - Clock buffers
       - Setup slack
     * - release 3.1, gates ahead of their subtrees
       - 1.922 ns
       - 0.072 ns
       - 696
       - +1.131 ns
     * - gates copied to the leaves
       - 2.608 ns
       - 1.740 ns
       - 267
       - +0.254 ns

  A copy of the kit's one integrated gate (``sg13g2_slgcp_1``) takes
  0.31 ns at the median and up to 0.54 ns to drive its eight flops at
  slow, more than the buffer that it replaces. The tree from the root
  gates to 236 copies spread over the partition took 1.14 ns, as long as
  the release's tree to the register gates and behind them, and the
  balancing delayed the root gates from 0.29 to 1.11 ns. The attempt was
  not taken further.
* The SRAMs' access pattern was left as it is: the clock gates saved
  several times the 15% that the targets ask.
