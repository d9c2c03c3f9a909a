Mutants of release 3.1 that the sign-off's bench leaves alive
=============================================================

The sign-off's ``mutants`` check of ``make-signoff-9`` plants mutants in
the netlist of each 35b level and runs the locked bench on each. It
passed at both levels: the partition caught 29 of 30 mutants (3 more
proved equivalent) and 19 of 20 control mutants; the top caught 26 of 30
and 20 of 20. Six mutants survived. Each was written back into the RTL as
a patch in ``tests/cases/35b/mutants`` (the control mutant of the tap
store's second read as the planted fault that already stands for it),
and ``make probe-mutants-35b`` runs the bench script's twelve runs with
the clock-gate check on a copy of the RTL with each patch (run
``mutants-31``). The checks of ``make-signoff-11`` and
``make-signoff-12``, the latter on the top with the AHB slave's reset
mend, gave the same counts and the same six survivors (partition 28 and
93, top 3, 13, 19 and 23).

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Bench script with the clock-gate check
     - Reading
   * - partition 28
     - ``error_cycle_done`` counts a cycle of an error-store command as done
       even when a report read takes the store in that cycle
       (``error_cycle_done.patch``)
     - passes every run
     - Unseen at the block's ports: the top sends ``err_req`` only while a
       band holds a report, and a command on the error store waits in that
       time (*Collisions* in *Kowmung-FEQ-35b interface*), so the two never
       meet. At the partition's own ports they can, and no bench drives
       the partition alone. This rests on reasoning, not on a proof.
   * - partition 93 (control)
     - ``tap_read_second`` inverted: a tap-store read captured on the first
       edge
     - refused: the planted fault ``tap_capture_first_edge`` of ``make
       test-bench-faults-35b``, and the sign-off's own fault
     - As in 3.0.1: the store's assertions catch it in every run, and the
       sign-off's mutant check leaves them out.
   * - top 19
     - each partition's report gate enabled outside a quiesce whatever its
       band does (``report_enable.patch``)
     - refused by every run: ``clock gate u_band0.u_report_gate.u_cell
       clocked at the edge of cycle 82 with no symbol, access, command or
       report read of its band``
     - It only keeps a clock running, which no port shows. It is now a
       planted fault of ``make test-bench-faults-35b``.
   * - top 23
     - ``tap_free`` reads phase 2 as phase 0, so a command on a tone
       record waits for a later free cycle of the tap stores
       (``tap_free.patch``)
     - passes every run
     - A command completes later but with the same result; the interface
       gives no cycle count for a command, only "a few cycles" when the
       band is idle. Listed as a weakness of the bench.
   * - top 13
     - bit 12 of the three-tap sum's imaginary output set on the hold path
       of ``if (last)`` (``z_im_hold.patch``)
     - passes every run
     - The register sits behind a gate whose enable is ``last``, so in the
       functional mode it takes no edge on the hold path. With
       ``test_mode`` high the gate is open and the bit would change, and
       no run follows the equalized output in test mode. Listed as a
       weakness of the bench.
   * - top 3
     - the tap store's read enable held high in write cycles
       (``sram_read.patch``)
     - passes every run
     - The kit's model writes through to the output when the read enable
       is high in a write. The store never enables a tap store in the
       cycle after a read (its assertion in every run) and captures the
       output only on the second edge after a read, so a written word never
       reaches the capture flops. Unseen at any port, by reasoning; a
       write-through would cost power that no check measures.

The probe itself fails when a patch does not apply, a copy does not build
or a run ends without a verdict; ``make test-probe-mutants-35b`` shows it
failing on a patch that does not apply.
