Trial synthesis of the 35b derivative
=====================================

The first synthesis of ``feq_band_35b`` ran on the RTL of its first
complete version (commit cf49e0a), with ``LANES`` = 1 as in 17a, at the
slow corner (1.08 V, 125 C) with the functional constraints, registers
kept, on 6 threads (``make synth-feq_band_35b THREADS=6``). It reads the
Liberty of the kit's cells and of the two memories of the derivative,
RM_IHPSG13_1P_2048x64_c2_bm_bist and RM_IHPSG13_1P_1024x64_c2_bm_bist.
The counts include the three macros and exclude scan, which is added
after the floorplan.

.. code-block:: text

   cells 16369
   registers 2100
   area 1481658.454
   worst slack -1.4851

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2, macros excluded)
     - Estimate
     - Ceiling
   * - ``feq_band_35b``, ``LANES`` = 1
     - 16,369
     - 2,100
     - 234,445
     - 16,000
     - 32,000
   * - ``feq_band``, 17a, for comparison
     - 16,028
     - 2,090
     - 231,337
     - 16,000
     - 32,000

The partition comes 2.3% over its estimate of 16,000 cells and at half
its ceiling. Against 17a it gains 341 cells and 10 registers, from the
wider period and tone counters, the two-cycle read's edge counters and
the multiplexer of the error store's two halves. The macros take
1,247,213 um2 (two 2048x64 at 491,634 um2 each and one 1024x64 at
263,946 um2), against 668,075 um2 in 17a.

The synthesis slack estimate, by ideal clocks and fan-out wire loads
before repair, is -1.49 ns (17a: -1.17 ns). Placement and repair close it:
the place stage of the same netlist reads +1.135 ns at the slow corner,
with scan flops, the root clock gates, the 5% derates and 0.3 ns of
uncertainty, on the error store's one-cycle read into
``u_store.err_rdata`` (see ``band35-layout-1``).

The floorplan sizes the core from this netlist at 52% and 2:1, as in 17a:
234,540 um2 of cells, 30,482 um2 more for scan, 15% for the clock tree
and repair, and the macros give a core of 2,441.76 x 1,220.94 um and a
die of 2,461.92 x 1,243.62 um (3,061,693 um2, against the ceiling of
3,200,000 um2).

Top
---

The top ``kowmung_feq_35b`` was synthesized in the same way against the
partition's slow timing view of that layout (``make
synth-kowmung_feq_35b THREADS=6``), which stands for each of the four
partitions. The first top RTL (commit e0b1b6d) gave 2,648 cells with the
four partitions, and the RTL of commit b93cb8c, which registers the
returning report word after the band select, gives:

.. code-block:: text

   cells 2680
   registers 1119
   area 11765842.348
   worst slack 0.4131

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2, partitions excluded)
     - Estimate
     - Ceiling
   * - ``kowmung_feq_35b``, own logic
     - 2,676
     - 1,119
     - 68,734
     - 2,700
     - 5,400
   * - ``kowmung_feq``, 17a release 2.0, for comparison
     - 2,611
     - 1,084
     - 
     - 2,600
     - 

The top's own logic comes 0.9% under its estimate and at half its
ceiling. Against 17a it gains 65 cells and 35 registers: the report
drain's wider word index and the 11-bit ``err_addr``, ``TOPSTATUS.ARMLOST``
in the hub, the four revision tie cells of ``ID`` and the register of the
returning report word. The synthesis estimate leaves +0.41 ns at the slow
corner, on the path from the report FIFO's read pointer to ``err_data``.
