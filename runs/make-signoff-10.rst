make-signoff-10: the chains' heads off the spare flops
======================================================

In ``make-signoff-9`` the hand-off read-back of Kowmung-FEQ-35b found no
setup or hold check in flat timing at ``scan_in[0]``, ``[2]``, ``[4]``
and ``[6]`` in ``func``. Each of these ports feeds chain 0 of a
partition, and that chain started at the spare flop ``spare_00_flop0``,
since the spare islands join the chain ahead of the nearest flop of
``clk`` and island 0 lay next to the chain's head. The spare gate holds
that flop's clock still while ``test_mode`` is low, so the layout has
no check there in ``func``, while the top's timing model, one Liberty a
corner for both modes, keeps the arcs of ``shift``.

Commit 417684c keeps the spare flops off the chains' heads where a level
has the spare gate: a flop whose scan input comes, through buffers, from
a port or a partition's pin is no longer a place for an island's flops.
The place stage of ``feq_band_35b`` then reports:

.. code-block:: text

   spares: 2 chain heads kept ahead of the spare flops
   spares: 51 islands, inv 204, buf 102, nand 102, nor 102, and 51, or 51, xor 51, mux 51, aoi 51, oai 51, flop 102, tielo 204, tiehi 51

and both chains of the partition now start at flops of ``clk``
(``u_schedule.upper[13]`` and ``u_schedule.tone[10]``). The 17a levels
have no spare gate and build as before.

The run
-------

``make -k -j3 signoff SIGNOFF_ARGS="-j 5 --record"`` ran on a clean
clone of 417684c with an empty home folder and the locked files beside
it, and ended in 5,415 s with exit 2. Both 17a levels were rebuilt to the
checksums of release 2.0, and all six configurations gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS feq_band: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS feq_band_35b: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS kowmung_feq: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS feq_band_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kowmung_feq_eco2: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS kowmung_feq_35b: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - ``feq_band_35b``
     - +0.572
     - +0.086
     - 9.619
   * - ``kowmung_feq_35b``
     - +1.949
     - +0.093
     - 40.748

The derivative's own timing check failed, which ended ``make signoff``
before the hand-off read-back and the clock report:

.. code-block:: text

   access_in      6.0   6.02  u_band3       3.7   0.68  u_band0  3.28 u_band3  1.16 u_band1
   report_in      6.0   5.49  u_band0       3.7   0.37  u_band2  3.88 u_band0  1.21 u_band2
   flat budget: FAIL, access_in of u_band3: the top uses 6.02 ns of its 6.0 ns budget

Cause and fix
-------------

The top's budget repair bounded the paths out of the partitions' outputs
alone. The paths from the top's registers into the partitions' inputs
were timed against the clock only, and in ``make-signoff-9`` the access
write into ``u_band3`` had come to 5.92 ns of its 6.0 ns share. The new
partition moved the top's placement, and the same path took 6.02 ns.

Commit 4cfd573 bounds both directions in the route and ECO stages' budget
repair, the inputs at half the margin (5.5 ns), as the power recovery
already did. On the flow's own extraction of the final layouts (``make
own-views own-timing PRODUCT=35b OWN_STAGE=final``), which read 0.38 ns
less than the sign-off's parasitics on this path, the shares were:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``access_in``, ``u_band3``
     - ``report_in``
     - Flat setup at slow
   * - 417684c, outputs bounded
     - 5.64 ns
     - 5.03 ns
     - +0.693 ns
   * - 4cfd573, outputs and inputs bounded
     - 4.99 ns
     - 4.59 ns
     - +0.693 ns

``make-signoff-11`` is the clean ``make signoff`` of 4cfd573.

Read-back
---------

``make check-handoff-35b`` ran afterwards in the clone on the layouts of
this run. Every port had a check in flat timing wherever the model has
one, and the views read back within 0.012 ns at slow, 0.010 ns at typical
and 0.008 ns at fast in both modes. The read-back failed on the clock
arrivals alone (review row P4):

.. code-block:: text

   check-handoff: func at slow, 402 ports, the model within 0.012 ns of flat timing (err_data[7] setup), limit 0.025 ns
   clock report slow: clk against release_3.0.1_clock.txt on the views parasitics: earliest +0.419, latest +0.383, mean +0.393 ns, limit 0.10 ns
   clock report slow: hclk against release_3.0.1_clock.txt on the views parasitics: earliest +0.574, latest +0.750, mean +0.727 ns, limit 0.10 ns

Not run here: the derivative's clock report, which ``make signoff`` runs
last.
