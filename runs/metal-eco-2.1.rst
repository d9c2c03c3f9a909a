Release 2.1 metal-only change of the top
========================================

``TOPSTATUS.ARMLOST`` is added to the routed 2.0 top with spare cells
alone. This record is written in two parts: the estimate, fixed before
the metal-only stage first ran, and the result.

Estimate
--------

The patched RTL was synthesized with the 2.0 script and compared with
the 2.0 netlist cone by cone, each match proved by a solver. The change
reaches the new register's D, clock and reset, and the D input of
``u_hub.ahb_rdata[1]``. The patched synthesis builds read bit 1 again
from its two complex gates (an ``a221oi`` and an ``o21ai``) that the band
read data also passes, so a plain copy of its cone would put 14 gates,
two of them on the band read path, onto spares. The stage must instead
join the new read term to the net that carries the top registers' own
term for bit 1 (the output of the ``a22oi`` on ``acc_addr``,
``draining`` and ``report_step[1]``, and its inverter), which leaves the
band read path as it is.

Counted by hand in the top's spare kinds (inverter, buffer, NAND2, NOR2,
XOR2, MUX2, AOI21, scan flop with reset), with the nets that the 2.0
netlist already has (the arm write to the report, the top register
write, the inverted ``acc_addr[0]``):

.. list-table::
   :header-rows: 1

   * - Logic
     - Gates
   * - set: arm write while ``armed`` or ``draining``
     - 2 NOR2, 1 inverter
   * - clear: top register write, ``acc_wdata[1]``, address 0x008
     - 2 NAND2, 1 NOR2
   * - next state: set, or held and not cleared
     - 2 NOR2
   * - read term joined to the top registers' term for bit 1
     - 2 NAND2, 1 inverter
   * - register
     - 1 spare flop
   * - total
     - 11 gates (5 NOR2, 4 NAND2, 2 inverters) and 1 flop

A top island holds one NAND2, one NOR2 and one AOI21, and an AOI21 with
one input on a tie serves as a NAND2 or a NOR2, so the nine NAND2 and
NOR2 gates need at least three islands. The islands within 200 um of
the registers that the logic reads are 57 (95 um from the read data
flop), 73 (76 um from ``acc_addr``), 53 (170 um from the report's
``draining``) and 65 (146 um from ``top_access``), so the estimate is
four islands, with 61 and 69 in reserve. About 25 nets are expected to
be routed again: the 12 new nets, the tie nets that the bound pins
leave, the two ``clk`` leaves that the spare flop's clock leaves and
joins, the hub's reset net and the net of the joined read term.
