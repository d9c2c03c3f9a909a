35b partition: a spare cover of every row
=========================================

The spare check of the release layout of ``feq_band_35b`` failed on one
clock buffer of the final stage:

.. code-block:: text

   spares: farthest logic cell u_schedule.upper[11]$_DFF_P_ at (701.0, 497.1) um, 157.4 um from island 23 (limit 200 um)
   spares: farthest logic cell clkbuf_2_0_0__00195_ at (669.8, 470.6) um, 215.1 um from island 23 (limit 200 um)
   spares: FAIL, feq_band_35b final.def: 1 logic cells lie farther than 200 um from the nearest spare cell, the worst clkbuf_2_0_0__00195_ at 215.1 um

The first line is the place DEF and the others the final DEF. The buffer
is neither at an edge nor in a channel. It stands about 134 um below the
west tap store, in a pocket of empty rows (about x = 600 to 750 um,
y = 390 to 530 um) that the placement left. The place stage sited its
28 islands from a cover of the 10 um bins that held placed logic, at
160 um, so the pocket's bins were never covered and lay up to 310 um from
a site. The clock tree, built after the islands, put a buffer of the
pipeline gate's branch at the centre of its sinks, in the pocket.

Fix
---

The place stage now covers every row of the partition, which the
floorplan cuts at the memories' halos. Abutting rows of one span are
merged into boxes, and the cover takes every bin of those boxes, so it
reaches the pocket, the columns beside the tap stores and the rows
beside the error store, and no site falls under a memory. The setting
``spare_whole_area rows`` selects this cover, and only the 35b partition
sets it. The cover's radius goes back to 180 um, since no later cell can
land outside the covered rows, and the 20 um left to the bound takes the
bin and the spread of an island's cells.

The rows hold 16,924 bins (1.69 mm2). An island reaches at most
2 x 180 x 180 um2, so at least 27 islands are needed. The greedy cover
takes 51, because the two columns beside the tap stores are 416 um wide
and 639 um tall and hold 16 islands between them, and the edges of the
rows waste part of every island's reach.

The 17a levels take the old cover (placed logic, or the core outside the
partitions). Rebuilt in this working tree from synthesis, both 17a layouts
gave the release 2.0 checksums of their final DEF and GDS again, with 27
islands in the partition and 91 at the top.

Results
-------

The partition was rebuilt from the floorplan, since the stage inputs hold
the setup file. The floorplan and global placement DEFs came out equal to
those of the release layout. ``make own-spares PRODUCT=35b
OWN_SPARE_LEVELS=feq_band_35b`` on the new layout:

.. code-block:: text

   spares: 51 of 51 islands hold 4 inv, 2 buf, 2 nand, 2 nor, 1 and, 1 or, 1 xor, 1 mux, 1 aoi, 1 oai, 2 flop, 4 tielo, 1 tiehi
   spares: farthest logic cell rebuffer3697 at (925.7, 379.9) um, 175.3 um from island 09 (limit 200 um)
   spares: area 15,730.8 um2, 5.23% of the logic's 300,736.8 um2
   spares: 102 of 102 spare flops on chains
   spares: farthest logic cell _26221_ at (1122.2, 202.2) um, 175.2 um from island 11 (limit 200 um)
   spares: feq_band_35b: PASS

The timing comes from the stage logs and from ``signoff run
signoff/feq_band_35b.toml --only slack --out
build/signoff/band35-spares-slack``. The release column's sign-off
figures are those of ``make-signoff-7``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout
     - Row cover (``band35-spares``)
   * - islands, spare cells
     - 28, 644
     - 51, 1,173
   * - spare area (um2)
     - 8,636.5
     - 15,730.8
   * - farthest logic cell, place and final (um)
     - 157.4, 215.1
     - 175.3, 175.2
   * - logic cells at final, their area (um2)
     - 19,634, 296,808.6
     - 20,037, 300,736.8
   * - utilization at place (``check-floorplan``)
     - 51.6%
     - 51.9%
   * - scan chains (flops)
     - 1,078 and 1,078
     - 1,118 and 1,084
   * - clock tree: buffers, latency (ps), wire (um)
     - 522, 1,361 to 1,457, 50,610
     - 567, 1,522 to 1,613, 60,421
   * - hold buffers at final
     - 365
     - 710
   * - setup at place, clock, route (flow, ns)
     - +1.168, +1.306, +1.326
     - +1.174, +1.264, +1.303
   * - setup at final (flow's extraction, ns)
     - +1.023
     - +1.040
   * - sign-off setup, hold (ns)
     - +1.119, +0.074
     - +1.139, +0.075
   * - sign-off scan shift setup at slow (ns)
     - +5.68
     - +5.44
   * - routing markers and antenna violations (route, eco, final)
     - 0
     - 0

The final setup and hold did not get worse. The clock and route stages'
estimates lost 42 and 23 ps before the routed repair. The scan shift
figure is the recovery of the flops' asynchronous reset from ``rst_n``
through the test multiplexer. It lost 0.24 ns to a different buffering of
that net and keeps 5.44 ns of its 10 ns.

The islands in the columns cost clock tree and hold repair. Their flops
are clocked from the gated branches near the root, so the tree now
reaches the tops of the columns, with 9.8 mm more clock wire and 160 ps
more latency. The hold buffers roughly doubled, on scan inputs (301 sinks
against 113) and on gate inputs. The report gate, which runs through the
idle window, gained only 2 spare flops and 2 buffers. The pipeline and
store gates, which took the other new spare flops, are closed there.

Not run
-------

These were not run on the new layout: the full sign-off of the partition
(DRC, LVS, parasitics, equivalence and the rest), ``own-power``, whose
idle ratio of 14.33% is close to its 15% limit, and the rest of the own
checks. The 35b top was not rebuilt around the new partition, so the
top's cover, its flat timing and the hand-off views are still those of
the release.
