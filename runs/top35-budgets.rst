35b top: the partitions' output budgets
=======================================

With the partition of ``band35-spares`` and the ``clk`` pin under the
west strip, the top's layout met timing everywhere, and flat timing on
the flow's extraction kept every share within its budget. The hand-off
check, which times both levels flat on the hand-off views' parasitics,
found two shares over:

.. code-block:: text

   flat budget: FAIL, access_out of u_band0: the top uses 6.03 ns of its 6.0 ns budget
   flat budget: FAIL, access_out of u_band3: the top uses 6.23 ns of its 6.0 ns budget

The worst path runs from ``acc_ack`` of ``u_band3`` through the access
hub's read multiplexer to ``u_hub.ahb_rdata[7]``. It meets the clock with
+2.419 ns, since the partition uses 1.05 ns of its 3.7 ns allowance, so
the flow's repair never looked at it. Of the top's 6.23 ns, about 2 ns
are the run from the band, and the rest are the multiplexer's weak gates
(an ``a22oi_1`` of 0.88 ns driving a long net) and a hold buffer:

.. code-block:: text

   0.637    3.805 v u_band3/u_registers.acc_ack$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.393    4.468 ^ rebuffer6342/Y (sg13g2_inv_2)
   0.616    5.085 v rebuffer6343/Y (sg13g2_inv_2)
   0.625    5.710 v _2218_/X (sg13g2_or4_1)
   ...
   0.880    8.297 ^ _2297_/Y (sg13g2_a22oi_1)
   0.769    9.066 ^ load_slew5395/X (sg13g2_buf_2)
   0.349    9.415 v _2299_/Y (sg13g2_nand3_1)
   0.418    9.833 v hold8939/X (sg13g2_dlygate4sd2_1)

A fence that held the hub just north of the packer, within 1.9 mm of
every band, made it worse (access outputs 6.01 to 6.75 ns, and the
model 0.028 ns from flat timing on ``hwdata[18]``), because the hub's
paths to the AHB slave at the north end grew instead. It was dropped.

The fix
-------

The top's route stage now bounds every path from a partition's output
pins to a register of the top at the group's budget less 1.0 ns
(``set_max_delay -ignore_clock_latency``), repairs setup on those bounds,
and takes them off again, once on placement wires, once on the global
routes after the stage's own repair, and once in the ECO stage on the
extracted wires (``flow/kowmung_feq_35b/budgets.tcl``). The margin keeps
room for the clock, which reaches the bands up to 0.38 ns after the
packer and the hub, and for the views' parasitics, which read the shares
up to 0.4 ns longer than the flow's extraction. A bound from an internal
pin cuts every other path there, hold included, so each stage's own
repair runs with the bounds off and sees every hold path.

The sign-off reads the project's constraints, which hold no such bound.

On the next layout, built from the route stage with the bounds, the ECO
stage's repair ended with every bound met (+0.002 ns at worst), and
``check-handoff-35b`` passed, the model within 0.014 ns of flat timing:

.. list-table:: Top's use of each output budget, worst band (ns)
   :header-rows: 1

   * - Group
     - Budget
     - Before, views' parasitics
     - After, views' parasitics
     - After, flow's extraction
   * - ``equalized``
     - 5.0
     - 1.55
     - 1.55
     - 1.53
   * - ``access_out``
     - 6.0
     - 6.23
     - 5.18
     - 4.92
   * - ``report_out``
     - 6.0
     - 5.28
     - 5.30
     - 5.06

Flat timing on the flow's extraction gave setup +1.249 ns at slow and
hold +0.068 ns at fast in ``func``. The input groups are not bounded; the
closest, ``access_in``, used 5.69 ns of 6.0 ns on the views' parasitics.
