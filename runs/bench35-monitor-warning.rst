35b bench: blocking stores in the main clock's monitor
=======================================================

The 35b testbench drives the tone bus and ``err_ready`` from one block on
the falling edge of ``clk`` (``tb/kowmung_feq_35b_tb.sv``, line 724). The
block calls ``drive_tone_bus``, ``check_equalized_bus`` and
``serve_error_stream``, and the first and last of these store the design's
inputs with blocking assignments:

.. code-block:: systemverilog

   always @(negedge clk) begin
     if (monitors_enabled) begin
       drive_tone_bus();
       check_equalized_bus();
       serve_error_stream();
     end
   end

   // end of drive_tone_bus
   tone_valid = valid;
   tone_lead = lead;
   tone_data = data;

   // serve_error_stream, in reset and out of it
   err_ready = next_ready();
   err_ready = ready;

The warning
-----------

The build of the compiled bench (``scripts/run_bench_35b.sh``, log
``compiled_build.log``) gives a note on line 724. It says that a clocked
block stores by ``=`` a value that logic hands on to a block on the same
edge, that Verilator may read the other value, and that the stores should
be made non-blocking. The four-state simulator gives no message on the
bench. The sign-off's Verilator build (``-Wno-fatal -Wno-lint -Wno-style``)
gives none either. Verilator's lint with ``-Wall`` flags the AHB monitor
instead. It judges only the assignments written in a clocked block itself,
and the stores of line 724 stand in functions:

.. code-block:: text

   %Warning-BLKSEQ: tb/kowmung_feq_35b_tb.sv:737:27: Blocking assignment '=' in sequential logic process
   %Warning-BLKSEQ: tb/kowmung_feq_35b_tb.sv:742:22: Blocking assignment '=' in sequential logic process

The note goes away once the five stores above are made non-blocking, so
they are what it means.

Why no verdict can change
-------------------------

A blocking store can only change a result if another process reads the
variable in the same time step and is edge-sensitive to it. The order of
processes woken by one event is left open by IEEE Std 1800-2017, section
4.7 (Nondeterminism). The readers of the four inputs are listed below.

.. list-table::
   :header-rows: 1

   * - Reader
     - When it reads
     - Effect of the order at the falling edge
   * - the distributor's input registers (``input_valid``,
       ``input_lead`` and the data) and the report's registers through
       ``pop``
     - rising edge of ``clk``, 5 ns later
     - none, the value has settled
   * - clock gate latches, whose enables depend on ``pop`` and ``grant``
     - while ``clk`` is low
     - none, a level-sensitive process is woken again by every change of
       its inputs, and ``GCLK`` stays low through the whole phase
   * - clock gate check, ``tb.tone_valid``, ``tb.tone_lead``,
       ``tb.err_ready``
     - its block on the rising edge
     - none
   * - the bench's own tasks after ``@(negedge clk)``
     - never read these four
     - none

No process of the design or of either bench wrapper is sensitive to
these inputs on the falling edge. ``err_valid`` is a register and
``err_data`` and ``err_last`` come from registers, so the monitor reads
the same outputs after its own store of ``err_ready`` in either order.
Verilator settles its combinational and latch logic after the clocked
blocks of a time step, and the four-state simulator re-evaluates the
latches on each change, so both reach the same state before the next
rising edge. The gate-level runs use the same zero-delay flops and clock
gate latches (``always_latch`` in the sign-off's cell models,
``tb/cells/sg13g2_slgcp_1.v`` in the simulator), so the argument holds for
the netlists. A random start state changes the design's values, not the
order of processes.

The experiment
--------------

A copy of the bench was made with the five stores non-blocking and
nothing else changed. The bench script ran both copies in the simulator,
compiled and four-state, with the script's 12 entries and its three random
starts of ``reset_both``. Verilator then built both copies with the
sign-off's command lines, on the RTL and on the final netlists of both
levels from ``make-signoff-8``, and ran the sign-off's 12 entries from its
start states (six of them on the partition's netlist, whose runs are
slower). Every log was compared on its ``FIGURE``, ``BENCH`` and
``ERROR`` lines and then line by line. The comparison was seen to fail on
a log whose latency figure had been edited.

.. list-table::
   :header-rows: 1

   * - Runs
     - Count
     - Blocking stores
     - Non-blocking stores
   * - simulator, compiled, bench script
     - 15
     - 15 pass
     - 15 pass, logs identical
   * - simulator, four-state, bench script
     - 15
     - 15 pass
     - 15 pass, logs identical
   * - Verilator, RTL, from zero and random seeds 1 and 2
     - 36
     - 36 pass
     - 36 pass, same figures
   * - Verilator, top final netlist, from ones and random seeds 1 and 2
     - 36
     - 36 pass
     - 36 pass, same figures
   * - Verilator, partition final netlist, ``workload`` and ``loadings``
       from ones and random seed 1, ``protocol`` and ``reset_both`` from ones
     - 6
     - 6 pass
     - 6 pass, same figures

The Verilator logs differ only in their own status lines (source path and
wall time). Every ``test=workload`` run printed the figures of the
sign-off's bench log of ``make-signoff-8``:

.. code-block:: text

   FIGURE latency 25
   FIGURE latency_spread 0
   FIGURE symbol_cycles 16384
   FIGURE active_from_ns 848450
   FIGURE active_to_ns 1012540
   FIGURE idle_from_ns 512540
   FIGURE idle_to_ns 598290

Verdict
-------

The blocking stores can't change a pass, a fail or a printed figure of
any run of the bench, in either simulator, on the RTL or on a netlist.
Nothing reads the four inputs on the falling edge except level-sensitive
logic, which settles within the time step. The bench needs no entry among
its known weaknesses for this. It would become a race if a block on the
falling edge of ``clk`` came to sample the tone bus or ``err_ready``.

The AHB monitor's stores of ``ahb_monitor_enabled`` and
``hclk_rise_before`` are read only inside the same block, and
``okay_settled_at`` only by tasks after the transfer has ended, so the
lint's two warnings are harmless as well.

Not checked: the other entries on the partition's netlist, the synthesis
netlists, the four-state simulator on a netlist, and seeds other than
those listed. The simulator's setting that the note offers in place of
the change was not tried.
