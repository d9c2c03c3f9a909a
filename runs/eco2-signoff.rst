Sign-off of the release 2.1 change
==================================

The change was judged in the working tree before the clean
``make signoff``, with ``signoff/kowmung_feq_eco2.toml`` on the layout of
each binding and ``signoff/feq_band_eco2.toml`` on the 2.0 partition
around the patched source. Neither configuration had a row in
``runs/signoff.csv`` yet, so every such run fails ``record``, and the
top's ``levels`` check fails while the partition's run does.

Partition around the patched source
-----------------------------------

``feq_band_eco2`` (working tree at commit dacee34) passed 30 checks, with
the figures of the 2.0 partition: setup +1.330 ns, hold +0.080 ns,
latency 25, spread 0, 8,192 cycles a symbol, 7.82 mW. Its ``rtl`` check
rests 257 of its 7,102 compare points, the bits ``im_im_high`` of the
lane multiplier, on 20,000 random cycles rather than a proof, as the 2.0
partition's does.

Top, first binding
------------------

The first run (``eco2-signoff-0``) took a binding from an early state of
the binding step, with the ``[frozen]`` table and zero-cell goals: ports,
pins, pin order, outline and base layers passed, and so did ``structure``
with the clock leaf buffer that lost its sink. Its planted wrong
connection was not refused:

.. code-block:: text

   wrong connection: spare_53_aoi0/A1 moved to net424, spare_53_nand0/A to net435
   PASS  equiv        6 of 6 items passed, 5 s

The two inputs that the first fault swapped, of two bound gates, carried
copies of one signal behind repair buffers, so the swap changed nothing.
The fault now swaps two unlike pins of one gate (A1 and B1 of an AOI21,
or S and A0 of a MUX2), and ``equiv`` refuses it:

.. code-block:: text

   wrong connection: spare_53_aoi0/A1 moved to spare_53_tielo1_net, spare_53_aoi0/B1 to net435
   FAIL  equiv        5 of 6 items passed, 8 s
           fail registers: 1 of 1084 registers' next states differ from the synthesised netlist: u_hub.ahb_rdata[1]

Top, binding of ``metal-eco-3``
-------------------------------

``eco2-signoff-1`` passed every check of the layout but one, among them
``frozen`` (5 of 5), ``equiv``, ``rtl``, ``drc``, ``lvs``, ``antenna`` and
the goals (29 nets rerouted, no cell added, removed, resized or moved),
and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 204 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer426/X 301.9 fF (at most 300)

The binding had put two spare inputs, 63 and 179 um away, on the output
of a single-drive repair buffer, and the stage's own extraction read
289.1 fF. The stage now keeps 5% of each slew and load limit on the nets
it touches, and the binding prefers nets that no buffer of the smallest
drive drives (``runs/metal-eco-2.1.rst``). The run was stopped after
``drc`` to start the clean ``make signoff``.

Top, binding of ``metal-eco-4``
-------------------------------

``eco2-quick`` ran ``equiv``, ``electrical``, ``slack`` and ``frozen`` on
the layout of ``metal-eco-4``: all passed, setup +1.985 ns at slow and
hold +0.110 ns at fast. The full sign-off of this layout is that of
``make-signoff-6``.
