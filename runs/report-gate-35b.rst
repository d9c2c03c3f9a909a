35b partition: a report gate for the idle ratio
================================================

The first layouts of the derivative missed the idle ratio. The own check
``own-power`` with ``PRODUCT=35b`` measured it on the netlist of the
sustained workload, whose report of 8,192 words runs through the whole
idle window of about 8,575 cycles:

.. code-block:: text

   power result: idle cells 9.854100e-03 macros 2.692900e-03 sequential 3.953700e-03 combinational 8.647200e-04 clock 5.035300e-03
   power result: active cells 6.297900e-02 macros 2.424600e-02 sequential 2.702600e-02 combinational 1.633800e-02 clock 1.961600e-02
   idle power: 15.65 % of active, limit 15 %
   idle power: FAIL

Every report read opened the band's store gate, which clocks the two tap
stores, their 128 capture flops, the 128-bit write data and staging
registers and the command logic, although a report read needs only the
error store and its read path. In 17a the report drained in about a third
of the idle window, so the same gate cost less (11.0%). Sequential cells
and the clock tree made 91% of the idle power.

The fix gives each partition a third root gate, the report gate, which
clocks the error store, the registers that drive it, the error word's
capture flops and the ``err_rvalid`` pipeline. It is open whenever the
store gate is, and for the report reads of its band. The store gate no
longer opens for report reads. Every register that passes a value between
the two gated groups is used only while a symbol runs or a command is
pending, when both gates are open. The specification gives the three
gates (*Kowmung-FEQ-35b plan*, Clocks, resets and modes), the bench's
clock-gate checks judge all three and show that no store gate clocks in
the idle window, and three planted faults of the new gate are refused
(``make test-bench-faults-35b``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Idle cells (mW)
     - Active cells (mW)
     - Ratio
   * - first layouts, store gate only (``top35-signoff-4`` and its partition)
     - 9.854
     - 62.979
     - 15.65%
   * - report gate, stage databases of the rebuilt levels (estimate: flow's extraction)
     - 9.169
     - 65.207
     - 14.06%

The partition's cells went from 16,369 to 16,357 after synthesis, and its
slack at sign-off from +0.885 to +1.119 ns (``make-signoff-7``). The first
measurement on the layouts before the merge of the flow's last changes
gave 15.36%.
