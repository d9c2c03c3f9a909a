Kowmung-FEQ-35b integration
===========================

Kowmung-FEQ-35b reaches the chip as one hard block, ``kowmung_feq_35b``, a
rectangle of 3,430.08 x 5,129.46 um in IHP SG13G2. It holds four
``feq_band_35b`` partitions of 2,461.92 x 1,243.62 um, stacked north to
south, and the top's own logic in a strip along each long side. Its ports,
pins by edge, clocks, modes, layers and supply pins are those of
``kowmung_feq`` in *Kowmung-FEQ integration*, and what this document does
not give is as given there. The function and registers are given in
*Kowmung-FEQ-35b plan* and *Kowmung-FEQ-35b interface*.

Views
-----

``make handoff-35b`` writes the views of both levels into
``build/handoff_35b/LEVEL/``, and ``make check-handoff-35b`` reads them
back. The files are those of 17a with the level names of the derivative,
and one file more for each mode:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kowmung_feq_35b.gds``, ``.lef``, ``.v``
     - the layout with the partitions' layouts merged, the abstract, and the netlist with the module ``feq_band_35b``
   * - ``kowmung_feq_35b_CORNER.lib``, ``_CORNER.spef``
     - timing models and parasitics at slow, typical and fast; the partitions' parasitics are in ``feq_band_35b_CORNER.spef``
   * - ``kowmung_feq_35b_MODE_CORNER.sdc``
     - the constraints of each mode at each corner, with the port delays and the bound of ``rst_n`` as numbers
   * - ``kowmung_feq_35b_MODE_partitions.sdc``
     - the partition's own timing exceptions, set from inside each of ``u_band0`` to ``u_band3``
   * - ``SHA256SUMS``
     - the checksums of the files above

Flat timing
-----------

A tap store of the derivative is a 2048x64 SRAM, whose read takes two
cycles. The partition's constraints therefore carry a multicycle path of 2
for setup and 1 for hold from the tap stores' clock pins to the flops that
capture their reads (``u_store.tap_capture``), and the store's RTL asserts
in every simulation that those flops load on the second edge alone. The
top's constraints can't name these flops, since the partition is an
abstract there. To time the block flat, you read the top's constraints of
the mode and corner and then ``kowmung_feq_35b_MODE_partitions.sdc``,
which sets the same two exceptions with ``current_instance`` on each
partition. Without it each read is timed in one cycle and misses by 1.448 ns at
slow (test ``flat timing without the partition's exceptions``).
The file is written from the partition's delivered constraints, and the
read-back derives it again from those of every corner and fails on any
difference.

The project's own flat runs (``own-timing``, ``own-power`` and the
read-back) take the same exceptions from the partition's constraints of
each mode, and the Liberty of every memory that the partition's netlist
holds.

Own checks
----------

You run the project's own checks of the derivative with
``make own-checks PRODUCT=35b``, which reads the sign-off runs
``build/signoff/kowmung_feq_35b`` and ``build/signoff/feq_band_35b``, the
derivative's testbench and cases, and the port budgets of
*Kowmung-FEQ-35b port budgets*, and writes to ``build/own_35b``. Give
``OWN_STAGE=final`` for the stage databases, after ``make own-views
PRODUCT=35b OWN_STAGE=final``. ``make check-floorplan PRODUCT=35b``,
``make test-check-floorplan PRODUCT=35b``, ``make test-own-spares
PRODUCT=35b`` and ``make test-own-checks PRODUCT=35b`` serve the derivative
in the same way. Without ``PRODUCT`` every target judges the 17a levels as
before.

The checks have run on the first layouts of the derivative: the top's
sign-off run with its partition's final stage database, whose parasitics
are those of the flow's extraction at each corner (the partition had no
sign-off run of the same layout). The IR share was not run, because
neither level had a sign-off report.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``own-timing``, setup at slow
     - worst 1.047 ns, no share over its budget; the tightest are ``acc_ack`` of ``u_band3`` (5.90 of 6.0 ns) and the access inputs of ``u_band3`` (5.57 of 6.0 ns)
     - pass
   * - ``own-timing``, hold at fast
     - -0.051 ns on ``eq_data[97]``, -2.051 ns in all, against the block's mean clock arrival (17a: +0.011 ns)
     - fail
   * - ``own-latency``
     - 25 cycles on every band, spread 0, 10,240 beats a band
     - pass
   * - ``own-power``
     - idle 15.36% of active, limit 15% (15.49% on the stage databases alone), with the report of symbol 1 draining through the whole idle window
     - fail
   * - ``own-scan``
     - 9 chains, 9,883 flops on chains of 9,883
     - pass
   * - ``own-reset``
     - 22 control outputs known in 600 samples after reset
     - pass
   * - ``own-bus-plan``
     - every station, unit and pin in place, no top net over a partition on Metal1 to Metal5
     - pass
   * - ``own-antenna``
     - worst 164.75 of 200 (``u_hub.acc_wdata[29]``), limit 180
     - pass
   * - ``own-spares``
     - top 172 islands, farthest logic cell 181.7 um; partition 24 islands, ``clkbuf_5_0_0_clk`` 200.3 um from island 19
     - top pass, partition fail
   * - ``check-floorplan``
     - partition 51.6% at 1.98:1, top 1.50:1 with channels of 26.46 um and strips of 463.7 and 464.2 um
     - pass
   * - ``check-handoff-35b``
     - views complete, partition exceptions carried, flat timing on the delivered constraints with hold 0.016 ns at fast; the top's model within 28 ps of flat timing on ``eq_data`` and ``err_data`` setup at slow, limit 25 ps
     - fail

The hold of the ``eq_`` outputs at fast is the figure that the 17a notes
give for ``eq_first`` (*Kowmung-FEQ integration*, Port budgets), now
below zero. The top's own sign-off times those outputs against its own
registers and passes. Until the output registers or the constraint move,
time the hold of the ``eq_`` pins at fast with the block's own clock
arrival.
