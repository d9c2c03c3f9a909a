Register clock gates of the 35b partition: written or inferred
===============================================================

Release 3.1 gives each group of enable flops that load together a clock
gate of its own. The gates can be written in the RTL through the gate
wrapper or inferred by synthesis from the enables. Both were taken
through the partition's clock stage and compared by the stage power
report (``make power-stage LEVEL=feq_band_35b STAGE=clock``, typical
corner, placement parasitics, the workload run of the locked bench), by
the clock-gating checks and by the sign-off's ``rtl`` and ``equiv``
checks.

Inferred gates
--------------

Synthesis inferred gates of ``sg13g2_slgcp_1`` from the 3.0.1 RTL with a
floor of eight bits a gate, a setting of the synthesis script that only
the 35b partition would switch on. It gated 1,295 of the 1,433 enable
flops with 166 gates, 140 behind the pipeline gate, 20 behind the store
gate and 6 behind the report gate. It split each enable group into gates
of eight flops, leaving 16 gates of seven flops, 5 of six and one of five
against the floor of eight. The 128 tap-capture flops kept their
multiplexer, since their enable lies under the multicycle exception, and
the reset bound on ``rst_n`` had to be kept out of synthesis, because an
enable on an excepted path gets no gate. Synthesis ties each gate's test
enable low, so a floorplan step moved the 166 test enables onto
``test_mode`` and joined the gates of one enable into one, 16 in all.

Written gates
-------------

The 3.1 RTL holds 22 gates a partition: the three root gates of 3.0.1,
17 register gates, each taking its root gate's enable into its own and
its clock from ``clk``, and two gates of the complex multiplier. The
gated registers keep their enables, because ``test_mode`` opens every
gate and the bench runs the function in test mode with the functional
clocks (``test=reset_main+reset_bypass`` failed without them).

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock stage, mW
     - 3.0.1
     - Inferred, joined
     - Written (3.1 RTL)
   * - flops
     - 6.581
     - 4.033
     - 2.505
   * - clock tree
     - 3.415
     - 2.173
     - 1.597
   * - clock gates
     - 0.013
     - 0.039
     - 0.062
   * - SRAMs
     - 3.173
     - 3.173
     - 3.144
   * - other cells
     - 2.543
     - 2.299
     - 2.574
   * - total
     - 15.725
     - 11.716
     - 9.883
   * - idle ratio
     - 7.72 %
     - 10.76 %
     - 9.36 %

The written column holds more than the gates alone: the tone, access and
report data registers gated from their pins, the multiplier held in its
unused phases and the spare flops behind their test-only gate, which the
inferred trial on the 3.0.1 RTL did not have. Those account for about
0.7 mW in the 3.0.1 breakdown (spare flops 0.29 mW, tone and upper
registers 0.23 mW, multiplier phases and access registers the rest), so
the written gates are still about 1 mW ahead.

Both variants met the clock-gating checks at slow and fast at the clock
stage (inferred, joined: setup 3.21 / 6.66 ns, hold 1.23 / 0.44 ns). The
sign-off's ``rtl`` and ``equiv`` checks failed on the inferred netlist:
1,295 of 2,102 registers' next states differ, exactly the flops behind
inferred gates, because with ``test_mode`` free the moved test enable
opens the gate while the RTL holds the register. They passed only with
``test_mode`` held at 0, which would narrow what the checks cover. On
the written gates, ``rtl``, ``equiv``, ``structure`` and ``crossings``
passed on the partition's final netlist of the 3.1 RTL (run
``so-band-logic``).

The written gates are kept: they draw less, pass the logic checks as the
sign-off sets them, and keep a floor of eight flops a gate.
