Kowmung-FEQ design review
=========================

The plan was reviewed before design work against the requirements alone,
and again later from the plan and the requirements. Each finding below
was worked through with a concrete case. The table gives the failing case,
its severity, the fix that the design carries (or why there is none), and
the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A report is armed and symbols come every 25,000 cycles. One root
       gate per partition closes after the last write-back, at about cycle
       8,230, so the reads of bands 1 to 3 get no clock edge. The stream
       stalls or sends stale words, and no later report is ever written.
     - serious
     - A second, store gate clocks the SRAMs, their capture flops and the
       access and report logic while a symbol runs, a command is pending
       or a report burst runs. The request flops stay on the free clock.
     - ``test=workload`` and ``test=stalls``: report armed at the 4 kHz
       spacing with idle gaps and long ``err_ready`` stalls, all 4,096
       words compared with the model
   * - R2
     - After an idle gap the leading beat reaches a gated stage whose
       enable is registered from that same beat. The first gated edge
       comes a cycle late, X(-1) is never captured, and tones 0 and 1 of
       every band are wrong in every symbol.
     - serious
     - The top's input register and each partition's input register are
       free-running. Each station gate's enable comes combinationally from
       the valid bit of the stage before it.
     - ``test=workload`` and ``test=stalls``: an idle gap before every
       symbol, tones 0 and 1 of every band compared with the model
   * - R3
     - Three SRAMs in one row are 1,985.6 um wide, which does not fit a
       2:1 outline at 52% utilization (about 1,965 x 982 um).
     - serious
     - The two tap stores form the north row (about 1,590 um); the error
       store sits in the south-east corner, mirrored with its pins north.
       The outline is derived from the measured cell area.
     - the floorplan check in CI; placed utilization in the run records
   * - R4
     - With one gate, every report read clocks the whole partition. One
       read at a time holds it for about 4 cycles a word, so the report
       takes 16,400 of the 16,800 idle cycles, and idle power comes to
       about 19% of full load against the 15% limit.
     - moderate
     - The store gate of R1 keeps the datapath off, and the packer reads
       each band as one back-to-back burst into an 8-word FIFO.
     - the idle-ratio script on the final netlist, with a report armed in
       the sustained workload
   * - R5
     - If one lane gave 12,500 cells and two gave 17,000, the sizing rule
       would pick two lanes that sit idle half the time at an 8-cycle beat
       interval, which is logic added to reach a size.
     - moderate
     - The tone interval is 8 / ``LANES`` through the whole chain, so both
       values are full designs; the write-back slot is specified for both.
     - the trial synthesis run record (both cell counts); the bench at the
       chosen tone interval
   * - R6
     - A second synchronizer on ``hresetn`` holds the AHB slave in reset
       for two more edges while ``hreadyout`` is high, so the first one or
       two transfers after reset end OKAY and are lost.
     - serious
     - ``hresetn`` drives the AHB slave's flops directly and is timed as
       an ``hclk`` input with recovery and removal checks; nothing in the
       main domain depends on it.
     - ``test=reset_ahb``: a write and a read in the first cycle after
       ``hresetn`` rises
   * - R7
     - ``hresetn`` asserts while a register write waits in the ``clk``
       synchronizer. Reset clears the address and data first, and the
       main domain writes zero to offset zero, or a torn address.
     - moderate
     - The holding registers have no reset and are sampled once, on the
       synchronized request edge, and the handshake is four-phase, so a
       cut write lands exactly once or not at all.
     - ``test=reset_ahb``: ``hresetn`` asserted in each cycle of a
       transfer, every register checked afterwards
   * - R8
     - Software writes a tone record in a free SRAM cycle between the
       pipeline's read of that record and its write-back. The write-back
       then restores the old record, and the tone keeps a wrong bit
       loading in every later symbol. A live reload of 4,096 records
       loses about four of them.
     - serious
     - A command on a tone record waits from the record's pipeline read
       until its write-back in phase 1 of period k+4. The specification
       states that a completed write is always kept.
     - ``test=collide``: a write landing inside the window, read back
       intact after the symbol
   * - R9
     - The main reset asserts asynchronously just before a clock edge
       while the tap stores are clocked. The flops that drive the SRAM
       address and enables change inside the setup window, and records
       of unrelated tones can be damaged, which no RTL simulation shows.
     - serious
     - Each partition synchronizes both edges of its reset, closes the
       store gate and blocks every SRAM enable first, and asserts its own
       reset two cycles later. The specification states that records
       survive a main reset.
     - ``test=reset_main``: reset in mid-symbol, records read back; timing
       of the reset sequencer's paths at sign-off
   * - R10
     - With T = 8, a leading beat 11 cycles after the last data beat is
       legal under a rule of "T cycles after". The old symbol still needs
       its last output and update slots on the old phase, so either the
       old symbol's last output comes late or a tap read and a write-back
       meet on the single SRAM port.
     - moderate
     - The next leading beat must come at least 5 T cycles after the last
       data beat, after the last write-back; an earlier one is ignored
       and sets ``LEAD``.
     - ``test=gap``: a leading beat at exactly 5 T and one cycle earlier,
       and gaps that are not a multiple of T
   * - R11
     - A main reset asserts while an AHB read of a band register waits on
       the main domain, or just as it completes. Were the hub's read-data
       register cleared by the reset, and the slave to take it after that,
       the read would answer OKAY with zero, neither the held value nor
       ERROR. The ``reset_main`` run read a register that was zero anyway,
       so it could not tell.
     - moderate
     - The hub's read-data register has no reset, so a completed read
       keeps its value. The slave's synchronizers of the main domain's
       released-reset flag and of the acknowledge have no reset either,
       so the ``hclk`` logic sees a main reset only through ``hclk``
       edges. A waiting transfer ends with ERROR, or with OKAY and the
       value read before the reset if its acknowledge reaches the slave
       within three ``hclk`` periods after ``rst_n`` falls.
     - ``test=reset_read``: minimum main resets in each ``hclk`` cycle of
       reads of held values and of ``CMD`` writes, at three clock phases.
       It refuses a copy whose hub resets its read-data register and one
       whose slave never sees the main reset. The sign-off's
       ``crossings`` check and ``make reset-crossing`` refuse an ``hclk``
       register that the main reset clears or feeds outside a
       synchronizer.

Release 1.1 change
------------------

The report step (``REPORTSTEP``) changes the interface, so it was
reviewed in the same way, from the requirements, the plan's section on
release 1.1, and the released specification, interface and report RTL.
Steps 0 to 3 on the 1.0 drain, back-to-back reports, ``err_ready`` held
low or toggling, register writes at every point of a report and both
resets in mid-drain held. The four findings below concern how the change
is made and judged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The own checks read the 1.0 sign-off run, while the ECO's run is
       written to a folder of its own, so flat timing, latency, idle
       ratio, scan, bus plan and antenna all pass on 1.0. The ECO rewires
       nets of ``err_req`` and ``acc_wdata`` that end on partition pins,
       where the worst antenna ratio was 198.45 of 200, and the sign-off's
       antenna check can't see through the abstract.
     - serious
     - Every own check takes the sign-off run as a parameter and runs on
       the ECO's run in ``make signoff``. Nets that end on partition pins
       keep their 1.0 wiring where the change allows. The antenna item of
       ``signoff/pending`` is listed for the ECO's configuration too, with
       ``own-antenna`` standing in.
     - The own checks on the ECO's run in ``make signoff``, and
       ``own-antenna``'s worst ratio before and after (``eco1``)
   * - E2
     - The partition is tested inside the top's bench, so its 1.0 run
       names ``kfq_hub.v``, ``kfq_report.v`` and the bench with their 1.0
       checksums, and the ECO configuration's ``levels`` check finds them
       changed.
     - moderate
     - The partition is judged again, on its unchanged GDS, around the
       patched top RTL and bench (``signoff/feq_band_eco1.toml``).
     - ``levels`` of the ECO's configuration, and the partition's GDS
       checksum equal to that of 1.0
   * - E3
     - Synthesis gives plain flops for ``STEP``, and an ECO stage that
       runs no scan replacement leaves them off every chain. The scan
       check traces chains without counting the flops left off them, and
       equivalence covers the functional mode only, so a stuck ``STEP``
       bit escapes test.
     - serious
     - The ECO stage makes the new flops scan flops and stitches them into
       a ``clk`` chain. The scan check compares the flops on chains with
       every flop of the level.
     - ``own-scan`` on the ECO's netlist, and ``make test-own-checks``,
       in which a flop left off its chain fails the check
   * - E4
     - Were ``STEP`` held in ``REPORT`` bits 5 to 4, a 1.0 driver that
       writes ``REPORT`` = 0xFFFFFFFF (legal in 1.0, where only bit 0 is
       taken) would arm with step 3 and get 512 words, with ``err_last``
       on tone 1016 of band 3.
     - serious
     - ``STEP`` is a register of its own, ``REPORTSTEP`` at 0x00C, reset
       to 0, which 1.0 software never writes.
     - ``test=report_step``: a report armed with ``REPORT`` = 0xFFFFFFFF
       after reset, all 4,096 words compared with the model

Release 2.0 base revision
-------------------------

Release 2.0 folds the 1.1 change into the source, adds spare cells to both
levels and keeps the interfaces of 1.1. It was reviewed from the
requirements, the whole plan, the released documents, records,
configurations and flow, and the sign-off command's help, with small
calculations of island covers on the floorplan and on the 1.0 placement.
The fanout of the tie nets, utilization and die area, latency and symbol
time, the idle ratio, the frozen start written as a DEF, and the
``acc_ack`` share in a fresh build held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - About 48 spare flops in a partition have their clock pin on a tie
       cell. Scan stitching traces each flop's clock to its root and stops
       on the tie, and the timer then reports every such register as
       unclocked, so the flow's constraint check and the sign-off's
       ``constrained`` check fail at both levels. A spare flop used later
       also needs a clock leaf, and splitting a full leaf of 8 moves half
       its sinks by about 0.1 ns against a hold slack of +0.077 ns.
     - serious
     - Each spare flop is clocked from the nearest gated branch of ``clk``
       before the clock tree is built, so the tree balances it with the
       other sinks. Its reset is held inactive and its D input tied. The
       flops are kept out of dont_touch, which would stop the tree
       builder.
     - The place stage's constraint check at both levels, and the
       sign-off's ``constrained`` and ``clocks`` checks on the final
       layouts
   * - S2
     - Spare flops are exempted from the scan check by their prefix. A
       later metal-only change makes ``spare_07_flop0`` a register bit
       with its scan pins still tied, the scan check passes, equivalence
       covers the functional mode only, and a stuck-at fault on the bit
       escapes test.
     - serious
     - Spare flops join the scan chains at build time like every other
       flop, each spliced in ahead of the nearest flop of ``clk``. The
       scan check refuses any flop off a chain, with no exemption by name.
     - ``own-scan``, which counts every flop against the chains and
       shifts through every chain, and ``own-spares``, which traces each
       spare flop onto a chain, at both levels
   * - S3
     - The release 1.1 stage places new cells, swaps flops for scan flops
       and repairs with new buffers, and each of these breaks a frozen
       table that keeps the base layers. A 13-bit adder such as that of
       1.1 needs about 13 XOR2 cells, one an island.
     - moderate
     - The 1.1 stage stays for changes made in every layer. A metal-only
       stage, which binds a change's gates to free spares and repairs only
       by spare swaps and jumpers, comes with the first change on release
       2.0.
     - None in release 2.0. The first metal-only change carries a frozen
       table that keeps the base layers.
   * - S4
     - A cover of the placed logic within 200 um needs 23 islands in a
       partition, not 16, and about 41 in the top's strips, so islands of
       20 cells would give about 820 cells at the top, a third of its
       logic.
     - moderate
     - Island sites come from a cover, and a top island holds about 10
       cells. In the top the cover takes the whole strips, since the clock
       tree and later repairs put buffers up to 418 um from a cover of the
       placed logic alone.
     - ``own-spares`` on the placed and final layouts of both levels,
       which gives the islands, the spare cells and the largest distance
       from a logic cell to an island, and fails with an island taken out
       (``make test-own-spares``)

Release 2.1 metal-only change
-----------------------------

Release 2.1 adds ``TOPSTATUS.ARMLOST`` to the routed 2.0 top with its
spare cells alone. The change was reviewed from the requirements, the
whole plan, the 2.0 hub RTL, the register map, the spare island table,
the spare step, the ECO stage and the integration notes, together with
the 2.0 top's synthesized netlist and final layout and the sign-off
command's help on frozen tables and levels. The findings were worked by
reading and tracing nets and island positions. The register function,
the spare flop's place on its scan chain and the frozen keys held. The
tests named below belong to the metal-only flow, which runs at commit
9be3730 on the 2.0 top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The partition is tested inside the top's bench, so its design
       description lists the hub RTL and the top's bench, and the patch
       changes both. Without a partition run on the same RTL, the changed
       top's ``levels`` check fails.
     - serious
     - ``feq_band_eco2`` judges the unchanged 2.0 partition again around
       the patched RTL and bench. Its GDS checksum is that of 2.0.
     - The sign-off runs of ``feq_band_eco2`` and ``kowmung_feq_eco2``,
       whose ``levels`` check passes
   * - T2
     - The frozen start is a rebuild of 2.0 from the head, and the head's
       flow differs from that of the 2.0 commit. A filler or diode placed
       otherwise in the rebuild still passes ``base_layers``, which
       compares the change with that start, and the mask list would be
       taken against a base that is not the release.
     - serious
     - The start session compares the rebuilt top's final DEF and GDS
       with the checksums recorded for release 2.0 and refuses any other
       base.
     - ``make test-metal-base``, which refuses a DEF with one fill cell
       moved by one site
   * - T3
     - Read bit 1 is formed by two complex gates that the band read data
       from ``acc_ack`` also passes, on a path that takes 5.19 of its
       6.0 ns. Copying those gates onto spares 90 to 224 um away puts
       gates and long wires on that path. In release 1.1 one copied gate
       took the same share from 4.21 to 7.50 ns.
     - serious
     - The new read term joins the top registers' own term for bit 1
       ahead of the two gates, which stay as they are.
     - ``own-timing`` on the changed layout, which fails on a share over
       its budget, and the rectification point in the binding log
   * - T4
     - The antenna repair of both route stages inserts diodes. Reused by
       the metal-only stage, every diode is a new cell and breaks
       ``base_layers``. ``acc_wdata[1]``, at 193 of 200 in release 1.1,
       is among the changed nets.
     - serious
     - Antennas are cured by layer hops alone, with diode insertion off,
       and any ratio over 90% of the limit fails.
     - ``own-antenna`` and the sign-off's ``frozen`` check on the changed
       layout
   * - T5
     - The change needs about 13 two-input gates. A top island holds one
       NAND2, one NOR2 and one AOI21, and few islands lie within 200 um
       of the hub's decode.
     - moderate
     - The need is counted before the stage first runs, on a plan of four
       or five islands. A spare with one input on a tie can serve as a
       smaller gate.
     - The estimate and the result in the run record *Release 2.1
       metal-only change of the top*
   * - T6
     - The clock leaf of the hub's read-data register already has 8
       sinks, the library's fanout limit, so the used spare flop can't
       join it.
     - moderate
     - The used spare flop's clock moves to a hub leaf of ``clk`` with
       room under the limit. The hub's leaves carry no clock routing
       rule, so the rerouted wire has none either, and the stage checks
       that a rerouted clock net keeps the rule that it has. Shift hold
       is judged on the flop's chain neighbours.
     - The stage's choice of leaf, and the hold report of ``own-timing``
       on the chain neighbours
   * - T7
     - A set and a clear of ``ARMLOST`` in the same cycle would need a
       priority. Both come from writes through the one access port, so
       they never meet in one cycle.
     - moderate
     - The specification says so. No test is planned for the case.
     - None, by plan
   * - T8
     - ``ID`` does not change, so software can't tell 2.1 from 2.0 by it.
     - moderate
     - The integration notes say so. A revision field that the metal can
       change is left to the next base revision.
     - The integration notes (Release 2.1.1 for the chip)
   * - D1
     - The own flat timing and the hand-off read-back link the flat
       netlist with the top's constraints alone, so all 512 tap-store
       capture flops are timed in one cycle: 9.02 x 1.05 + 0.4 + 0.3 =
       10.17 ns, about -0.2 ns before any wire. The top's sign-off
       constraints can't carry the exception, since the partition is an
       abstract there. The flat script also reads only the 1024-deep
       memories' Liberty.
     - serious
     - Every flat run sets the partition's own exceptions, taken from the
       partition's constraints of the mode, on each ``u_band*`` instance,
       and reads the Liberty of the memories that the partition's netlist
       holds. The derivative's hand-off views carry the exceptions in a
       file of their own beside the top's constraints.
     - ``own-timing`` and ``check-handoff-35b`` on the derivative; the
       flat run without the exceptions in ``make test-own-checks
       PRODUCT=35b``, which must miss on a tap-store capture; and
       ``test-check-handoff-35b``, which refuses views without the
       exceptions file
   * - D2
     - Any 35b line above a hunk of the release 2.1 patch (specification,
       interface, hub, bench, bench scripts, design descriptions, case
       notes) gives an offset, which the patch step refuses, so ``make
       signoff`` can no longer build 2.1. A 35b file named
       ``rtl/kfq_*.v`` that reuses a module name collides in the
       metal-only stage's synthesis.
     - serious
     - Every file that the patch touches keeps its text. The derivative's
       RTL stands in ``rtl/35b/`` with modules of its own (suffix
       ``_35b``), and its bench, design descriptions, specification,
       interface, cases and scripts are files of its own. The 2.0
       partition's final DEF and GDS are checked against checksums from
       a clean build of the 2.0 commit, where the top's are.
     - ``make signoff`` at the release commit, which builds 2.0, applies
       the patch and signs off 2.0 and 2.1; ``test-metal-base``, which
       refuses a partition with one fill cell moved
   * - D3
     - At a cell area 10% above the estimate the partition's die is
       about 3.18 mm2, over a first ceiling of 3,150,000 um2.
     - serious
     - Ceilings of 3,200,000 um2 (partition) and 18,300,000 um2 (top),
       with the headroom stated in the derivative's specification.
     - The sign-off's ``goals`` on both levels of the derivative
   * - D4
     - A store that loads the capture flops on the first edge after a
       read passes every RTL and gate simulation, since the memory model
       updates its output at the clock edge, and passes timing, since
       the exception times only the second edge. A bench assertion can't
       reach inside the design.
     - serious
     - The assertion sits in the store's RTL and stops the simulation if
       a tap store is enabled in the cycle after a read or the capture
       flops load on any other edge. Mutant runs leave assertions out, so
       an inverted ``tap_read_second`` survives there: no port shows it,
       which is the case that this finding describes.
     - Every bench run of the derivative; the planted capture on the first
       edge in ``test-bench-faults-35b`` and as the ``[[fault]]`` of
       ``feq_band_35b``'s sign-off
   * - D5
     - A report of 8,192 words takes at least 8,200 cycles, about 10,900
       at the workload's 75% ``err_ready``, against an idle window of
       about 8,600, so a store gate runs through the whole window and
       into the next symbol.
     - moderate
     - The derivative's specification states the overlap and its
       outcome, and the idle ratio is derived again and measured on the
       derivative's workload.
     - ``test=workload`` and ``test=stalls`` of the derivative's bench;
       ``own-power`` with ``PRODUCT=35b``
   * - D6
     - The taller stack adds about 0.5 mm to the east-strip runs, taking
       the report outputs of ``u_band3`` to about 5.85 of 6.0 ns and the
       access outputs of ``u_band0`` to about 5.3.
     - moderate
     - The budgets are derived again for the stack (*Kowmung-FEQ-35b port
       budgets*). The partition's ``err_`` pins are centred on its east
       edge, the packer stands level with the middle of the stack, and
       the top registers each returning report word right after the band
       select.
     - ``own-timing`` with ``PRODUCT=35b``, which fails on any share over
       its budget
   * - D7
     - ``ID`` is served on ``hclk`` by the AHB slave at the north end of
       the east strip, about 2.5 mm from the hub, so revision ties beside
       the hub would make a bit flip a 2.5 mm reroute.
     - moderate
     - The four revision ties are instances of their own inside the AHB
       slave, placed together beside its read multiplexer.
     - ``test=report_step+armlost`` (reads ``ID``), and the place stage of
       the derivative's top, which fixes the four ties side by side on the
       row of the multiplexer gates that they feed and fails if they
       drive nothing
   * - D8
     - A band's 2,048 tones can't be addressed on 17a's partition ports,
       and the floorplan check takes any 1024x64 macro for a tap store.
     - moderate
     - ``err_addr`` and ``INDEX.TONE`` are 11 bits. The floorplan check
       takes the stores by instance, each held to its macro.
     - ``test=memories``; ``test-check-floorplan-35b``, which refuses the
       error store at a tap store's instance
   * - P1
     - A gate enabled from a pin freezes a flag behind it: a beat valid
       clocked only while it is 1 never loads the 0 that follows, and a
       request flag sticks the same way. A packer gate enabled only by a
       held word or a read in flight never issues a drain's first read.
     - major
     - The one-bit flags at the pins stay on the free clock, and only the
       data and address registers behind them take a gate enabled from
       the pin. The top's input gate waits for the released main reset,
       and the packer's read gate opens for a drain.
     - The locked bench and the 30 runs of ``scripts/run_bench_35b.sh``,
       whose clock-gate check probes 34 flag registers at every edge and
       holds each pin-gated gate to the edges after its pin was 1;
       ``beat_valid_gated.patch`` of ``make test-bench-faults-35b``
   * - P2
     - Downsizing against the clock spends the partitions' port shares at
       the top, which the sign-off times against the clock alone.
     - major
     - The power recovery can bound the shares and keeps the cells on
       nets across a partition's edge. At the top it saved 0.011 mW and
       left 0.35 ns of setup at sign-off, so only the partition runs it.
       The top's budget repair bounds the paths into the partitions'
       inputs as well as those out of their outputs, since with the
       outputs bounded alone the access write into the far band took
       6.02 ns of its 6.0 ns share.
     - ``own-timing`` port shares and ``own-antenna`` with
       ``PRODUCT=35b`` (``runs/power-35b.rst``,
       ``runs/make-signoff-10.rst``)
   * - P3
     - The locked bench reads ``ID``, and the planted faults edit RTL
       lines that the gating changes.
     - moderate
     - ``ID`` keeps its 3.0.1 value. The fault patches, the clock-gate
       check and the bench scripts follow the RTL; only the bench and its
       cases' stimulus and expected values are locked.
     - ``signoff lock`` and ``make test-bench-faults-35b`` (20 bad
       copies refused)
   * - P4
     - A new gate level moves the block's clock insertion delay under the
       chip's tree.
     - major
     - The clock report and the hand-off read-back compare the arrivals
       with 3.0.1's and fail outside 0.10 ns at slow and 0.05 ns at fast.
       The partition's register gates stand behind its root gates, since
       register gates taken from ``clk`` kept the free-running tree across
       the whole partition and put the idle ratio over its limit; behind
       the root gates each cluster gets a subtree of two or three buffer
       levels below its gate, and the balanced tree follows the deepest.
       Gates copied to their leaf clusters came later still, since the
       kit's one gate cell is slower than the buffer it replaces. The
       arrivals are not held (see the README's open items). No later
       layout may bring them later than the figures that release 3.1
       lists, so the clock report also fails on a mean arrival later
       than listed, and release 3.1.1 makes its change in the metal
       layers of the routed 3.1 top, whose clock trees it keeps.
     - ``make clock-report-35b`` and ``make check-handoff-35b``, and the
       shifted-clock case of ``make test-own-checks PRODUCT=35b``; the
       ``frozen`` check of ``kowmung_feq_35b`` holds the 3.1 clock trees
   * - P5
     - Changes in files that 17a builds would break the 2.0 checksums and
       the 2.1 metal-only stage.
     - major
     - Every 3.1 change lives in the derivative's own files or behind a
       setting that only the 35b levels make: forked modules in
       ``rtl/35b``, the spare gate with the chains' heads kept off its
       flops, the views from the sign-off's parasitics and the power
       recovery.
     - ``make signoff``, which holds the 17a partition to the checksums
       of 2.0
