35b top: sign-off
=================

``kowmung_feq_35b`` was signed off with ``signoff run
signoff/kowmung_feq_35b.toml -j 6 --out build/signoff/kowmung_feq_35b``
on its final stage, with the partition's GDS, abstract and timing views of
the partition's signed-off layout (``band35-signoff-3``) and that run's
folder under ``build/signoff/feq_band_35b`` for the levels check. Four
runs led there, and a fifth confirmed it.

Runs before the last
--------------------

``top35-signoff-1`` stopped in its first minute. The design check found
no specification, test cases or bench yet, and the RTL did not elaborate,
because the top's design description still listed the partition's units
of its first version, and the error store's wrapper of the derivative was
not among them:

.. code-block:: text

   FAIL  design       5 of 8 items passed, 1 s
           fail files: 2 named files do not exist: doc/plan_35b.rst, tests/cases/35b
           error ports: the RTL does not elaborate: %Error-MODMISSING: rtl/35b/feq_sram_1024x64_mask.v:16:3:
           Cannot find file containing module: 'RM_IHPSG13_1P_1024x64_c2_bm_bist'

The design description now lists the partition's files as its RTL names
them, and the specification, bench and cases came with their branches.

``top35-signoff-2`` ran on the first partition layout. Every check from
the bench to the IR drop passed, and ``lvs`` failed on the partition
alone, which had no passing run of its own yet:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 1001 s
           error inside/feq_band_35b: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

It was stopped in the deck run once the partition's RTL had changed.

``top35-signoff-3`` ran on the first layout with the stray cells brought
back into the strips and failed two checks, both of the layout:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 380 s
           fail slow_1p08V_125C: 1 of 6794 loaded nets have no or partial parasitics (unrouted or open?): spare_74_tielo0_net
   FAIL  electrical   18 of 19 items passed, 394 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hwrite

The place stage had taken out the buffer of ``hwrite``, whose name was a
repair's, and now keeps every buffer on a port's net (``top35-placement``).
The next layout placed differently, and a run of ``parasitics`` and
``electrical`` alone passed on it, the tie net of island 74 included. The
cause of the partial parasitics on that tie net was not found, since the
layout that showed it is gone.

The last run
------------

``top35-signoff-4`` ran with ``--record`` on the layout of the signed-off
partition, and wrote the top's first rows into ``runs/signoff.csv``. It
gave SIGNOFF PASS with 29 checks passed, DRC and LVS included, and lock,
frozen, rebuilt, faults and record not applicable:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kowmung_feq_35b: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - setup slack, slow / typical / fast (ns)
     - +2.278 / +3.227 / +3.754
     - +3.652 / +6.014 / +7.330
   * - hold slack, slow / typical / fast (ns)
     - +0.316 / +0.178 / +0.094
     - +0.316 / +0.178 / +0.094

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit or goal
   * - die
     - 3,430.1 x 5,129.5 um, 17,594,458 um2
     - at most 18,300,000 um2
   * - synthesized cells of the top's own logic
     - 2,677
     - 5,400 planned, 8,100 at most
   * - cells of both levels
     - 66,272
     -
   * - standard-cell area, placed cells
     - 142,019 um2, 7,296 (utilization 71.9% with the partitions)
     -
   * - clock latency and skew at the top's registers, slow
     - 3.398 ns, 0.385 ns; port skew 0.203 ns
     -
   * - clock slew at the registers, typical
     - 52.6 ps
     - at most 150 ps
   * - static IR drop
     - 1.48 mV, 0.12%
     - at most 1.0%
   * - power at the workload, typical
     - 66.10 mW, 60.52 mW of it in the partitions
     -
   * - wire
     - 1,625,564 um, 62,948 um of it on TopMetal1, none on TopMetal2
     - signals up to TopMetal1
   * - latency, spread, symbol cycles
     - 25, 0, 16,384
     - 25, 0, 16,384
   * - DRC, router violations
     - 0, 0
     - 0

``top35-signoff-5`` ran the same command without ``--record`` on the
same layout and gave SIGNOFF PASS with 30 checks passed, ``record``
among them (22 of 22 figures within 2% of the recorded rows), and every
figure above unchanged.

The stages of the flow on the same layout, with the flow's own
extraction after routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold
   * - synthesis (estimate)
     - +0.92
     -
   * - global placement
     - -79.972, with 101 cells left over the stack
     -
   * - place
     - +0.331
     -
   * - clock tree
     - +0.889
     - met with 0.1 ns of margin, 123 hold buffers
   * - global route, repaired
     - +1.900
     - met, 77 hold buffers
   * - extracted, final
     - +2.113
     - met with 0.03 ns of margin, 12 hold buffers

The top's synthesis against the signed-off partition's view gives 2,677
cells of its own logic, one more than the trial synthesis against the
first partition's view. The partition is judged by its own run, copied
from ``band35-signoff-3`` with the same GDS and RTL, which the levels check
reads. The flat antenna check of every net across a partition edge gave
167.53 of 200 at worst, within 90% of the limit.


``make own-timing PRODUCT=35b`` on this run did not time: the
parasitics reader warned of a resistor loop, which the flat timing takes
as a failure. The warning names the top's extraction, but it comes from
the partition's: its ``rst_n`` net holds one loop, a 20 ohm resistor that
joins a node of the net to a pin that the net already reaches, and the
reader reports it once the top's net joins that pin. A graph check of
every net found no loop in the top's file, and the same flat read with
that one resistor taken out of a copy of the partition's file gave no
warning.

.. code-block:: text

   flat func slow: FAIL, constraints: [WARNING STA-3290] build/signoff/kowmung_feq_35b/parasitics/slow_1p08V_125C.spef:
   loops of resistors are solved. OpenROAD cuts them, and can read worse, unless STA_CLOSED_NET is on.

Not checked by this run: the flat timing across both levels with the
port budgets, the latency on the netlist, the idle ratio, scan shift
through every chain and the spare cover, which are the own checks of the
derivative.
