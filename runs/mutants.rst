Mutants on both levels
======================

The sign-off's mutant check (``signoff run signoff/LEVEL.toml --only
mutants``, default draw) ran on both levels twice: on the bench as it was
(runs ``mutants-top-before`` and ``mutants-band-before``) and after the
runs ``test=reset_read`` and ``test=reset_bypass`` were added (runs
``mutants-top`` and ``mutants-band``, folders
``build/signoff-mutants-top`` and ``build/signoff-mutants-band``). The
draw comes from the RTL, which is frozen, so both runs drew the same
mutants. Every level passes its bars in both. The sign-off of
``make-signoff-12``, on the RTL of release 2.1.1, gave the counts of
``mutants-top`` and ``mutants-band`` and the same survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - top
     - ``mutants-top-before``
     - 26 of 30, 86.7% (one more proved equivalent)
     - 20 of 20, 100%
   * - top
     - ``mutants-top``
     - 27 of 30, 90.0%
     - 20 of 20, 100%
   * - partition
     - ``mutants-band-before``
     - 27 of 30, 90.0% (one more proved equivalent)
     - 18 of 20, 90.0%
   * - partition
     - ``mutants-band``
     - 27 of 30, 90.0%
     - 18 of 20, 90.0%

The mutant at ``kfq_reset.v:32``, ``rst_n`` inverted on the test-mode
branch of the reset bypass, is now caught by ``test=reset_bypass``. That
run was chosen over the scan shift simulation on the mutant's netlist.
It sets ``test_mode`` high with the functional clocks, holds a main reset,
and releases it in the cycle that puts a leading beat on the tone bus.
Through the synchronizers the top's input register would stay in reset
for seven more edges and lose the beat, but with the bypass every one of
the 1,024 equalized beats comes 25 cycles after its tone, and every
register then reads its reset value. The run then returns to the
functional mode and runs the short case from its start.

Survivors
---------

Each survivor of the second runs was read again.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Reading
   * - ``feq_clock_gate.v:10`` (top 18, partition 9), ``feq_band.v:89`` (partition 13 and 107)
     - the test enable of an east station's gate or of the store gate, or the store gate's enable term of an access or of a pending command, stuck at one
     - keeps a clock running, which changes no output, only power. The sign-off's bench may not reach inside the design (its design check refused a probe bound to the gate cells), so these stay survivors there. The bench script's clock gate checks catch them, as the copies ``store_gate_open``, ``store_gate_pending`` and ``east_station_open`` of ``make test-bench-faults`` show
   * - ``feq_sram_1024x64.v:16`` (top 4)
     - read enable held high during writes
     - the macro then passes the written data through to its output, and no capture of a write cycle is ever used, because every read of the stores is taken two edges after its own read cycle
   * - ``feq_store.v:81`` (top 22)
     - phase bit 1 stuck at 0 in the free-cycle test of the tap stores
     - blocks commands in one more phase during a symbol, which delays a command by a cycle; the specification gives no command latency, and a test of it would hold the bench to this RTL
   * - ``feq_store.v:192`` (partition 29)
     - ``report_request`` stuck at 0 in the completion of an error-store command
     - unreachable: error-store commands wait while the band holds a report, and report reads come only then
   * - ``feq_store.v:178`` (partition 109)
     - ``report_second`` loses its reset
     - the top's report reads stop as the main reset asserts, and the store gate takes one more edge before the sequencer closes it, so the flop is clocked to zero before its clock stops

Clock gate checks
-----------------

The clock gate checks stand in ``tb/clock_gate_check.sv``, which places
the bench unchanged inside a wrapper, binds a probe to every gate cell and
judges the 17 gates at every edge of ``clk`` from the bench's pins alone.
The bench script runs every bench run through it, compiled and in the
four-state simulator. The runs ``workload``, ``reset_main`` and
``reset_bypass`` also passed through it with the synthesized partition
netlist in all four bands, whose gate cells it found by their names. The
rules follow the clock gating and reset sections of the specification:

* With ``test_mode`` high, every gate clocks at every edge.
* A west station clocks at exactly the edges after the top's input
  register holds a beat, an east station one edge before each equalized
  beat, and the merge's output stage with each beat.
* A pipeline gate clocks at every edge of a symbol, from the edge after
  the partition's input register holds the accepted leading beat to the
  end of period 1027, and at no other edge.
* A store gate clocks at every edge from the first tap read to the last
  write-back of a symbol. Outside a symbol it clocks only during a band
  register access, a pending command or the report reads of its band.
* In a main reset the store gates stop from the fourth edge and the other
  gates from the sixth.

In the workload's idle window, from the end of the report symbol to the
next leading beat (cycles 42,045 to 58,808), the pipeline and station
gates clock 0 times and the store gates 1,361, 1,305, 1,368 and 1,316
times, each while its band's words are read. The reads follow the stream,
whose ``err_ready`` is high 75% of the time with stalls, so each store is
clocked for more than the 1,024 cycles of an unstalled burst.
