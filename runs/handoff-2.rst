Hand-off views with the reset bound against the clock pins
==========================================================

``make handoff``, ``make check-handoff`` and ``make test-check-handoff``
ran on 8 threads on the layouts of ``make-signoff-3``, the layouts of
release 1.0, taken over without a rebuild. ``make gds-kowmung_feq
views-feq_band`` found every stage's inputs unchanged. The views were
written once with the scripts of release 1.0 and once with the reset
bound held against the clock pins. Only the constraint files differ
between the two sets, and the GDS, abstracts, netlists, timing models and
parasitics kept their checksums. The same run also ran ``make own-scan``
and ``make test-own-checks`` on the sign-off runs of ``make-signoff-3``.

Cause
-----

The block bounds ``rst_n`` with a maximum delay of 10 ns that ignores
clock latency, so the path from the pin to every register, recovery time
included, must fit in 10 ns. A timing model holds the same path as a
setup check against the clock pin, whose value is the data delay less the
clock arrival at the register, plus the recovery time. Timed against a
bound that ignores latency, the model is credited with that arrival. In
``shift``, where ``rst_n`` reaches every register through the
synchronizers' test bypass, the model read 2.76 ns optimistic at slow.
In ``func`` the model still holds the bypass paths, since it carries no
case analysis, and those happened to hide most of the error, which left
0.16 ns. ``make check-handoff`` did not compare ``rst_n``:

.. code-block:: text

   check-handoff: note: rst_n setup differs by 0.156 ns (flat 5.3275, model 5.4835), not compared

Fix
---

The constraint writer of the views stage now turns each maximum delay
from input ports that ignores clock latency into a maximum delay to each
clock that the ports reach, counted from the clock pin. The new bound is
10 ns less the latest early clock arrival at the registers that
``rst_n`` reaches in that mode and corner, a partition's registers
counted with the insertion delay of its timing model. It is never looser
than the old bound at any register, and tighter by the clock uncertainty
of 0.3 ns and the spread of arrival. The source's reason stays above each
new bound, under a line that names the bound it replaces:

.. code-block:: text

   # Bound the main reset, which asserts asynchronously and is released through synchronizers of each clock
   # Converted from: set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 10.0000, against the latest early arrival of clk, 2.9466 ns, at the 7 registers that it reaches
   set_max_delay -from [get_ports {rst_n}] -to [get_clocks {clk}] 7.0534

``make check-handoff`` now compares the top's model with flat timing in
both modes at all three corners. It times the views flat a second time on
the project's own constraints, and fails if the model or flat timing on
the delivered constraints reads ``rst_n`` more than 25 ps better than
that. It also fails on any delivered bound of a port that still ignores
clock latency.

Results
-------

Slack of ``rst_n`` in ns, on the top's model with the delivered
constraints, against flat timing of both levels with the project's
constraints. A positive difference is optimistic.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat
     - Model, release 1.0
     - Model, now
     - Flat on the delivered constraints, now
   * - func, slow
     - +5.328
     - +5.484 (+0.156)
     - +2.400 (-2.927)
     - +5.023
   * - func, typ
     - +7.175
     - +7.306 (+0.131)
     - +5.275 (-1.900)
     - +6.872
   * - func, fast
     - +8.185
     - +8.341 (+0.156)
     - +6.892 (-1.292)
     - +7.883
   * - shift, slow
     - +2.726
     - +5.484 (+2.757)
     - +2.152 (-0.574)
     - +2.160
   * - shift, typ
     - +5.562
     - +7.306 (+1.744)
     - +5.127 (-0.436)
     - +5.133
   * - shift, fast
     - +7.169
     - +8.341 (+1.172)
     - +6.790 (-0.379)
     - +6.795

In ``func`` the model's worst check of ``rst_n`` is against ``clk`` and
comes from the bypass paths into the partitions. Flat timing meets those
paths only in ``shift``, so the model stays nearly 3 ns pessimistic in
``func`` at slow. Its check against ``hclk``, whose registers are the
ones that flat timing finds worst in ``func``, gave +5.008 ns against
+5.023 ns flat on the delivered constraints.

.. code-block:: text

   check-handoff: rst_n setup in func at slow: model 2.4001, flat 5.3275 on the project's constraints and 5.0226 on the delivered ones, the model 2.927 ns pessimistic
   check-handoff: func at slow, 402 ports, the model within 0.015 ns of flat timing (err_data[29] setup), limit 0.025 ns
   check-handoff: shift at slow, 402 ports, the model within 0.014 ns of flat timing (err_data[17] setup), limit 0.025 ns
   check-handoff: PASS

Every other port of the top agreed with flat timing within 15 ps in both
modes at all three corners. The delivered bound now sets the worst setup
end of ``shift`` when the views are timed flat, at +2.160 ns (slow),
+5.133 ns (typical) and +6.795 ns (fast), against +2.726, +5.562 and
+7.169 ns with the views of release 1.0. The ``func`` figures did not
move. ``make test-check-handoff`` put the old bound back into the top's
constraints of ``func`` at slow, and the check refused it:

.. code-block:: text

   check-handoff: FAIL, build/handoff_tests/reset/views/kowmung_feq/kowmung_feq_func_slow.sdc bounds a port ignoring clock latency, which a timing model can't carry
   check-handoff: FAIL, rst_n setup in func at slow: model 5.4835, flat 5.3275, the model optimistic by 0.156 ns

Scan count
----------

``own-scan`` now counts every sequential cell of each level against the
chains that it traces. Every flop is on a chain. The clock gates and the
SRAMs are the only sequential cells left off.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops on chains
     - Flops
     - Left off by design
   * - ``feq_band``
     - 2,090
     - 2,090
     - 2 clock gates, 3 SRAMs
   * - ``kowmung_feq``
     - 9,442
     - 9,442 (1,082 of the top, 8,360 in the partitions)
     - 17 clock gates, 12 SRAMs

``make test-own-checks`` took one flop off its chain in a copy of each
level's netlist and closed the chain around it. The shift still returned
every pattern, one flop shorter, and the count refused both copies:

.. code-block:: text

   scan: feq_band: 1 of its flops on no chain, as u_schedule.slot[10]$_DFFE_PP0P_
   scan: kowmung_feq: 1 of its flops on no chain, as u_ahb_slave.error_first$_DFF_PN0_

What was not checked
--------------------

The partition's own timing models were read back and not compared with
flat timing, although its delivered constraints hold its ``rst_n`` bound
in the same way. The top's flow and its sign-off still time ``rst_n``
into the partitions through the partitions' models against the bound
that ignores latency, which credits each partition's insertion delay in
``shift``. The top's sign-off gave +3.99 ns of ``shift`` setup at slow
(``release-1.0``), and flat timing gives +2.726 ns here, its worst end
being ``rst_n`` into ``u_band0``. Whether the gap is that credit was not
traced, and only the flat own check ``own-timing`` sees those paths
exactly. The sign-off command did not run in this run, and the layouts
were not rebuilt.
