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

Result
------

``make metal-change`` (run ``metal-eco-4``, working tree at commit
4237953) rebuilt the 2.0 top from the head, found its final DEF and GDS
equal to the checksums of release 2.0, applied ``eco/armlost.patch`` to
a copy of the source, synthesized it (2,632 cells against 2,611), bound
the change in 85 s, most of it in the mapping onto the spare kinds and
the search for spares, and ran the stage in 7 s.

.. code-block:: text

   binding: 4 changed endpoints, 2623 endpoints gone, 1 new registers
   binding: u_hub.ahb_rdata[1] D: joined at _0697_ (depth 2, 1 pins moved), h = !_0691_ | u_hub.arm_lost & _0688_
   binding: mapped gates: 9 (1 AOI21, 1 MUX2, 3 NAND2, 4 NOR2), 9 when mapped apart
   binding: spares: 9 gates and 1 flops on 3 islands
   binding: self-check: every endpoint of the bound netlist proved equal to the patched synthesis
   metal: 10 spares bound, 34 pins moved, 9 new nets
   metal: limit violation on net u_hub.acc_addr\[0\]
   metal: limit violation on net u_hub.acc_addr\[1\]
   metal: spare_53_nand0 given back, its pins moved to spare_69_nand0
   metal: spare_57_nor0 given back, its pins moved to spare_69_nor0
   metal: spare_53_nor0 given back, its pins moved to spare_61_nor0
   metal: spare_57_aoi0 given back, its pins moved to spare_69_aoi0
   metal: cells added 0, removed 0, resized 0, moved 0
   metal: nets rerouted 32
   metal: spares used 10 on islands 53, 57, 59, 61, 69: 1 mux, 3 aoi, 2 nand, 3 nor, 1 flop
   metal: final    worst setup slack 1.967 ns at slow, worst hold slack 0.106 ns at fast
   antenna: PASS, worst ratio 163.28 of 200, every ratio within 90% of its limit

The read term joins the net ``_0697_``, the inverted output of the
``a22oi`` that forms the top registers' term for bit 1, through one
spare MUX2 (``acc_addr[0]`` low selects ``ARMLOST``, which is enough
because ``_0697_`` is 0 whenever ``acc_addr[0]`` is 0). The band read
path keeps its two gates. The new register's next state takes 8 gates.
The binding put them on islands 53, 57 and 59. On the router's wires the
outputs of ``acc_addr[0]`` and ``acc_addr[1]``, single-drive flops, came
within 5% of their load limit, so the stage moved four gates to nearer
spares of their kind on islands 61 and 69.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Result
   * - gates
     - 11 (5 NOR2, 4 NAND2, 2 inverters)
     - 9 (4 NOR2, 3 NAND2, 1 AOI21, 1 MUX2), two AOI21 spares serving as
       a NAND2 and a NOR2
   * - spare flops
     - 1
     - 1 (``spare_57_flop0``)
   * - islands
     - 4 (57, 73, 53, 65)
     - 5 (53, 57, 59, 61, 69)
   * - nets routed again
     - about 25
     - 32
   * - cells added, removed, resized, moved
     - 0
     - 0

The hand count took the read term as two NAND2 and an inverter, where
the mapping found a MUX2, and it did not use an island's AOI21 in place
of a second NAND2 or NOR2. It also left out the load limits of the
registers' own outputs, which cost two more islands. The spare flop's
clock moved from the gated leaf ``clknet_leaf_6__0420_`` to the hub's
leaf ``clknet_leaf_103_clk``. It was the only sink of the first leaf, so
that leaf's buffer now drives no sink, since a metal-only change removes
no cell. Neither leaf carries a non-default rule, and none of the hub's
15 leaves has one.

The 200 um reach holds for every connection to the routed design that
the binding makes. No two islands near the hub lie within 313 um of each
other and only islands 53 and 57 lie within 200 um of the read decode,
so the nets between two spares are not bounded (the longest is 378 um in
the binding). Their paths have 2.2 ns of setup slack at slow.

Earlier runs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Binding
     - Outcome
   * - ``metal-eco-1``
     - 9 gates on 3 islands, ``acc_wdata[1]`` from the buffered
       partition net ``net1823``
     - the stage's load check found ``_2200_`` and ``_2206_`` without a
       load, because it passes dont_touch cells by and the bound spares
       are dont_touch; the stage now counts the bound spares as logic
       there
   * - ``metal-eco-2``
     - as ``metal-eco-1``
     - the stage passed and the router saw no antenna violation, but the
       flat check across the partition edges after the stage refused it:
       ``rebuffer468/A`` on Metal4 at 194.49 of 200 (margin 180); the
       binding now takes, among nets proved equal, one off the partition
       pins first and then the net ahead of any buffer
   * - ``metal-eco-3``
     - ``acc_wdata[1]`` from the register's own output, ``acc_addr[1]``
       from ``net426`` behind the single-drive ``rebuffer426``
     - passed the stage (worst antenna 163.28), and the sign-off of the
       change (``eco2-signoff-1``) failed ``electrical``:
       ``rebuffer426/X`` at 301.9 fF against 300 fF, where the stage's
       extraction read 289.1 fF; the stage now keeps 5% of every slew and
       load limit, and the binding takes a net that no buffer of the
       smallest drive drives first
   * - ``metal-eco-4``
     - as above
     - the result of this record
