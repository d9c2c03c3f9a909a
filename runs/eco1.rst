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
