Release 1.1 ECO of the top
==========================

The report step (``REPORTSTEP``) is added to the top's routed 1.0
database as a functional ECO. This record is written in two parts: the
estimate, fixed before the ECO stage first ran, and the result.

Estimate
--------

The patched RTL was synthesized with the 1.0 script and compared with
the 1.0 netlist cone by cone, each match proved by a solver. The change
reaches 41 register and output inputs: the 13 bits of the drain's word
index, its 4 credits and 4 read requests, ``armed`` and ``err_arm``, the
hub's ``align`` and read data bits 1 and 0, the slave's address decode
(``waiting``, ``error_first``, ``hold_write`` and 6 bits of
``hold_address``), and the 2 new ``STEP`` flops with their clock and
reset. Their new cones need 123 gates that the 1.0 netlist does not
have, and the 2 flops.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Estimate
   * - gates of the new cones
     - 123
   * - ``STEP`` flops, as scan flops
     - 2
   * - buffers from repair of the new paths, tie cells
     - 15
   * - total
     - 140

The ECO configuration bounds the cells added at twice this estimate
(280) and the cells moved at zero. The plan's figure of about 100 cells
counted the step adder, the flops and their decode, and left out the
slave's address decode and the copies of gates that the old cones share.

Result
------

``make eco1`` copied the source, applied ``eco/reportstep.patch``,
synthesized the patched top (2,617 cells, 1,084 registers, against 2,604
and 1,082 in 1.0), compared the two netlists and ran the ECO stage on
the top's routed 1.0 database in 163 s. The 1.0 databases and GDS kept
their SHA-256 sums.

.. code-block:: text

   eco: 3942 endpoints proved or refused by the solver, 9 changed that random values missed
   eco: 41 changed endpoints, 0 endpoints gone, 2 new registers
   eco: 123 new gates, 2 new registers, 35 endpoints to reconnect
   scan: 2 flops stitched between u_report.index\[6\]$_DFF_PP0_ and u_report.index\[5\]$_DFF_PP0_
   placement: 125 cells placed, 170 fill cells taken out, no release cell moved
   route: round 1, 5 held nets give way: u_hub.acc_wdata\[21\] net489 net532 net533 net545
   repair: 5 cells added or resized
   eco: cells added 130, removed 98, resized 0, moved 0
   eco: nets rerouted 375, on partition pins 9, of which 5 kept their pins

Random simulation alone took the slave's new address decode for the old
one, since the two differ only for a word transfer to 0x00C, which random
values of ``haddr``, ``hsize`` and ``htrans`` almost never give. The
solver found the nine endpoints behind it, and the patch copies their
cones.
The new flops are scan flops, on the clock and reset nets of the nearest
drain registers, and sit in a ``clk`` chain between two bits of the
drain's word index.

Nets that end on partition pins were held as special wires while the
router worked, and a held net was released only where a routing
violation named it. Four such nets changed pins (the new loads of
``acc_wdata[1:0]`` and the index), and five more gave way to new wires
with their pins unchanged. The worst antenna ratio across the partition
edges is unchanged, since its net (``net549``) was not touched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate or 1.0
     - ECO
   * - cells added
     - 140 (estimate), at most 280
     - 130 (123 gates, 2 scan flops, 5 repair buffers)
   * - cells removed, resized, moved
     - 
     - 98, 0, 0
   * - fill cells taken out, put back
     - 
     - 109 taken out; the rows were filled again
   * - nets rerouted
     - 
     - 375 by the stage's count, 469 by the sign-off's ``frozen``
   * - nets on partition pins rerouted
     - 
     - 9 (4 with changed pins)
   * - worst setup slack, sign-off, slow (ns)
     - +2.215
     - +0.948
   * - worst hold slack, sign-off, fast (ns)
     - +0.081
     - +0.079
   * - worst antenna ratio across the partition edges (``own-antenna``)
     - 198.45 of 200
     - 198.45 of 200

The setup slack fell because the hub's read data for ``REPORTSTEP`` now
passes a copied decode gate between the access acknowledges of the four
bands: routed, the worst new path (``u_band0/acc_ack`` to
``u_hub.ahb_rdata[0]``) ran 4.1 mm for 0.9 mm of distance and missed by
0.105 ns. Repair of the new paths alone, with every 1.0 cell held, added
five buffers and brought the top to +0.951 ns.

The equivalence proof (``make eco1-equivalence``) passed on the ECO's
netlist against the patched RTL, with the partitions at their pins, and
failed on a copy with one gate changed.

Unchecked: the patch's tie-cell and output-port paths, which this change
does not use. The ``except`` list of the configuration is written from
the stage's change report and must be renewed with any change of the
patch.
