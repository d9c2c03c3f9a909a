35b top: the open spare tie net
===============================

The sign-off's ``parasitics`` check of the 35b top failed on one spare tie
net in two layouts: ``spare_74_tielo0_net`` in ``top35-signoff-3`` and
``spare_99_tielo1_net`` in ``top35-signoff-6``. Flat timing stopped on the
same net with STA-3192. LVS found the net whole both times.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 380 s
           fail slow_1p08V_125C: 1 of 6794 loaded nets have no or partial parasitics (unrouted or open?): spare_74_tielo0_net

What the extraction saw
-----------------------

In the sign-off's SPEF of ``top35-signoff-6`` the tie net's resistors join
the tie cell to seven of its eight loads. The eighth, input ``A`` of
``spare_99_xor0``, has one resistor to a node that nothing else reaches:

.. code-block:: text

   *D_NET *6320 0.00269587
   ...
   10 *6320:32 *328616:S 20
   11 *328622:A *6320:59 21.7512

The router's wire for the load is a ``Via1`` on the pin and a Metal2
segment that starts at the junction of four other Metal2 segments and
another via, at (2,991.84, 3,040.80) um. The flow's own extraction of the
same database joins ``A`` to that junction.

The sign-off's extraction reads the DEF and puts each net's paths in
order from its driver before it builds resistors. After that step the
load's path began at the load's pin and ended at the junction, and a
path's far end is joined to nothing. Its result depends on the order in
which the DEF lists the paths. The sign-off's extraction was run by hand
on copies of the final DEF in which only this net's statements were
changed:

.. list-table::
   :header-rows: 1

   * - Copy of the DEF
     - ``spare_99_xor0/A`` in the SPEF
   * - as routed
     - apart
   * - the router's two Metal1 patches removed
     - apart
   * - the load's segment written from its far end
     - apart
   * - the load's ``Via1_XY`` swapped for ``Via1_YY``
     - apart
   * - the load's segment moved to the end of the net, shapes unchanged
     - joined
   * - one other shape at the junction removed (three copies: the segment west, the segment east, the via)
     - joined
   * - every net written in order from its driver
     - joined, and every other net whole

So the cause is the order in which the router writes a net's paths, not a
pin joined only by overlap or a via without wire. A spare's tie net meets
it more often than other nets, because it reaches eight or more pins of
four cells within a few microns, and the router's paths then meet at
junctions of four or five shapes.

The fix
-------

The final stage of both 35b levels now writes each signal net's paths in
order from its driver (``flow/common/wire_order.tcl``, set by
``order_wires`` in each level's setup). Every path starts where an earlier
one reached, or at the driver's pin, and a straight segment is turned
where its far end is the one reached. Shapes, vias, patches and rules stay
as they are. On the databases of ``top35-signoff-6`` and of the partition,
the DEFs before and after hold the same shapes net by net (7,273 and
20,145 nets), and the sign-off's extraction of the reordered DEFs leaves
no load apart (it left one at the top before, none in the partition).

.. code-block:: text

   wires: 7269 nets, 7066 put in order from the driver, 30005 segments turned, 0 left as routed, 102 paths reached by no earlier point

The 102 paths that no earlier point reaches join their net through a pin
shape or in the middle of another segment, and the extraction joins them.

``tie-check`` ran the sign-off's ``parasitics`` and timing groups on the
top's final stage run again from the ``top35-signoff-6`` ECO database
with the wire order:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 46 s
   PASS  slack        48 of 48 items passed, 46 s
   FAIL  parasitics   3 of 4 items passed, 45 s
           fail pending/*: nothing fails under the pending row kowmung_feq_35b:parasitics: remove the row

The row was removed. Flat timing (``own-timing``, PRODUCT=35b) on that run
no longer stops: setup +1.119 ns at slow and hold +0.074 ns at fast in
``func``. Two of the 24 partition port shares of that layout were over
their budgets (``report_out`` of ``u_band2`` 6.67 ns and ``access_out``
of ``u_band3`` 6.03 ns against 6.0 ns), which the next layout of the top
had to mend.

The 17a flow
------------

The same cause lies in the 17a flow, whose router writes its paths in the
same way. The 17a layouts pass ``parasitics`` and stay as released, so
their final stage does not set ``order_wires``.
