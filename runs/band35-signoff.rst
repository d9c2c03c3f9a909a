Sign-off of the 35b partition
=============================

Three whole runs of ``signoff run signoff/feq_band_35b.toml -j 6 --out
build/signoff/feq_band_35b`` judged the partition's layouts, each on the
layout of the flow at the time. They took 25 to 35 minutes, most of it
in the kit's DRC and the gate-level simulations.

First run: the bench was not there yet
--------------------------------------

The first run, on the layout of ``band35-layout-1``, came before the
derivative's top RTL, testbench, cases and specification. Every check of
the layout passed, and every check that runs the bench could not run:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file rtl/35b/kfq_ahb_slave_35b.v
   FAIL  design       8 of 10 items passed, 0 s
           fail files: 2 named files do not exist: doc/plan_35b.rst, tests/cases/35b
   PASS  slack        39 of 39 items passed, 65 s
   PASS  exceptions   3 of 3 items passed, 92 s
   PASS  drc          3 of 3 items passed, 1522 s
   SIGNOFF FAIL feq_band_35b (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record; not applicable: lock, frozen, rebuilt, levels, faults

The timing audit shows the two-cycle exception on exactly the 128
capture flops of the tap stores, for setup and for hold, in both modes:

.. code-block:: text

   covers  set_multicycle_path  flow/feq_band_35b/constraints/common.sdc:27  128
   covers  set_multicycle_path  flow/feq_band_35b/constraints/common.sdc:29  128

Second run: the whole design
----------------------------

With the top RTL, the testbench, its cases and the specification merged,
and the RTL of the store's later assertions, the flow was run again and
the configuration gained its planted fault, the capture on the first
edge after a tap-store read
(``tests/cases/35b/bench/tap_capture_first_edge.patch``), which only the
store's assertion can refuse. Every check passed but ``record``, which
needs a first row in ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 98 s
   PASS  gatesim      24 of 24 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 1587 s
   PASS  faults       1 of 1 items passed, 15 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL feq_band_35b (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels

The spare check failed on that layout, by hand, before the run was
recorded:

.. code-block:: text

   spares: farthest logic cell clkbuf_5_0_0_clk at (255.1, 568.9) um, 200.3 um from island 19 (limit 200 um)
   spares: FAIL, feq_band_35b final.def: 1 logic cells lie farther than 200 um from the nearest spare cell, the worst clkbuf_5_0_0_clk at 200.3 um

The islands come from a cover of the placed logic, 20 um inside the
200 um bound, and the clock tree is built after them. The columns beside
the tap-store row are 426 um wide in this outline (173 um in 17a) and
hold almost no logic, so the trunk from the root gates at the clock pin
runs across the west column outside every island's reach. Three of its
buffers lay over 200 um from an island's centre. Covers of the place
stage's cells at several radii, measured against that final layout,
gave:

.. list-table::
   :header-rows: 1

   * - Cover radius (um)
     - Islands
     - Farthest final cell from a site (um)
   * - 180
     - 24
     - 213.9 (``clkbuf_5_0_0_clk``)
   * - 170
     - 28
     - 213.9 (``clkbuf_5_0_0_clk``)
   * - 160
     - 28
     - 172.7
   * - 150
     - 32
     - 162.0

The partition's cover now takes 160 um, and the rebuilt layout passes
with 28 islands:

.. code-block:: text

   spares: 56 of 56 spare flops on chains
   spares: farthest logic cell u_datapath.u_lane.product_im[24]$_DFF_P_ at (1287.6, 398.8) um, 155.5 um from island 04 (limit 200 um)
   spares: feq_band_35b: PASS

The rebuilt layout lost setup slack on the flow's extraction, +0.787 ns
against +1.047 ns, on the lane's operand select behind
``u_schedule.count``, where a NAND2 of the smallest drive carries 0.096 pF
at 0.89 ns of slew. It meets with 8% of the period in hand and was kept.

Third run: recorded
-------------------

The run on the rebuilt layout, with ``--record``, passed every check and
wrote the partition's first 21 rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 413 s
   PASS  drc          3 of 3 items passed, 1647 s
   PASS  faults       1 of 1 items passed, 16 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS feq_band_35b: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup slack, func, slow (ns)
     - +1.143
     - +0.885
   * - hold slack, fast (ns)
     - +0.081
     - +0.080
   * - setup slack, shift, slow (ns)
     -
     - +4.747
   * - die (um)
     - 2,461.92 x 1,243.62
     - 2,461.92 x 1,243.62
   * - placed cells, cell area (um2)
     -
     - 20,781, 307,739
   * - utilization
     -
     - 52.2%
   * - spare islands, farthest cell (um)
     - 24, 200.3 (fails)
     - 28, 155.5
   * - power at typical (mW), IR drop
     - 15.143
     - 15.131, 0.044%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - tap-store captures under the multicycle path
     - 128
     - 128

The worst setup path is the lane's operand select of the second run's
record. The worst hold is the error store's address at the fast corner
(``u_store.error_address[8]`` to ``A_ADDR[7]``, +0.080 ns).

Open
----

The mutants check passed with four survivors, which are the bench's and
the RTL's to settle. One of them is
``rtl/35b/feq_store_35b.v:183: u_store.tap_read_second inverted``, a
control mutant of the two-cycle read that no bench run refused. The flat
antenna check across the partition's edges, and flat timing with the
exception set on each partition, need the top's layout and were not run
here.
