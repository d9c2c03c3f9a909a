Spare cell islands
==================

Release 2.0 puts islands of spare cells into both levels, so that a later
change can be made in the metal layers alone. The place stage sites them
from a greedy cover of bins of 10 um, every bin within 180 um of a site,
after placement and repair and before the clock tree. This record covers
the first layouts with spares, built in a working tree of main with the
flow's own extraction, and the three covers tried at the top.

Estimate
--------

The estimate was worked out before the first run, from a cover of the
release 1.0 placement at 180 um and the island mix of the plan, with the
tie cells that the fanout limit of 8 asks for (five a partition island,
three a top island). This record was written after the run.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Area (um2)
   * - partition
     - 27
     - 621 (23 an island)
     - about 8,300 (+0.4% utilization)
   * - top
     - 48
     - 576 (12 an island)
     - about 7,900

The cover of the 1.0 layouts already showed the risk at the top. Islands
sited from the 1.0 place stage left the 1.0 final layout's clock and
repair buffers up to 418 um from an island, while the partition's final
logic stayed within 188 um.

Partition
---------

The first run matched the estimate: 27 islands, 621 cells, 8,328 um2
(3.0% of the placed logic's area), utilization 51.3% at the place stage.
``own-spares`` on the place and final DEFs:

.. code-block:: text

   spares: 27 of 27 islands hold 4 inv, 2 buf, 2 nand, 2 nor, 1 and, 1 or, 1 xor, 1 mux, 1 aoi, 1 oai, 2 flop, 4 tielo, 1 tiehi
   spares: area 8,328.1 um2, 2.85% of the logic's 292,256.3 um2
   spares: 54 of 54 spare flops on chains
   spares: farthest logic cell rebuffer5168 at (1369.2, 402.6) um, 174.6 um from island 03 (limit 200 um)
   spares: feq_band: PASS

Top
---

The top's strips are mostly empty, and the clock tree and the later
repairs put buffers along the long nets wherever their routes run. Three
covers were tried, each judged by the largest distance from a logic cell
of the final layout to a spare cell.

.. list-table::
   :header-rows: 1

   * - Cover
     - Islands
     - Spare cells
     - Cells over 200 um
     - Farthest logic cell
   * - placed logic (commit 46815ec)
     - 54
     - 648
     - 10
     - 366 um, ``rebuffer2304`` on the reset and test nets of the west strip
   * - placed logic and both L-shaped routes of every net longer than 300 um
     - 90
     - 1,080
     - 1
     - 231 um, ``clkbuf_6_1_0_clk``, a clock buffer added by the tree
   * - both strips whole (this release)
     - 91
     - 1,092
     - 0
     - 185.5 um, ``rebuffer563``

Only the whole strips bound every cell that a later stage adds, so the
top's cover takes them. That costs 15,025 um2, 14.3% of the top's logic
area, in strips whose cells take a small part of their rows. The plan's
estimate of about 41 islands at 200 um rests on a cover of the placed
logic alone.

.. code-block:: text

   spares: 91 of 91 islands hold 2 inv, 1 buf, 1 nand, 1 nor, 1 xor, 1 mux, 1 aoi, 1 flop, 2 tielo, 1 tiehi
   spares: area 15,025.0 um2, 14.29% of the logic's 105,153.6 um2
   spares: 91 of 91 spare flops on chains
   spares: farthest logic cell rebuffer563 at (2365.9, 3063.7) um, 185.5 um from island 65 (limit 200 um)
   spares: kowmung_feq: PASS

Wiring and checks
-----------------

Every spare flop is clocked from the nearest gated branch of ``clk`` and
spliced into the chain ahead of the nearest flop of ``clk``. The place
stage's constraint check passed at both levels with them, and the early
sign-off of the partition's place stage and the equivalence proof of its
netlist, spare flops included, passed in ``make ci``. The first sign-off
of the partition with spares failed the netlist reads, because each tie
net had the name of its tie cell. The nets now end in ``_net``.

``make test-own-spares`` takes out island 26 of the partition, which
leaves ``input3008`` 440 um from the nearest spare, and the check refuses
it.

Not run here: the kit's DRC and LVS on these layouts, which the sign-off
runs of the release record; the top's idle ratio with the spare flops,
which ``own-power`` measures in the same runs.
