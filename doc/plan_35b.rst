Kowmung-FEQ-35b plan
====================

Kowmung-FEQ-35b is the frequency-domain equalizer of a VDSL2 35b receiver.
The 35b profile keeps the tone spacing and the 4 kHz symbol rate of 17a and
doubles the tones to 8,192, so a symbol period is 25,000 cycles of the
100 MHz ``clk``. The design is that of Kowmung-FEQ release 2.1 with twice
the tones in each band. Four hardened partitions (``feq_band_35b``,
instances ``u_band0`` in the north to ``u_band3`` in the south) each own
2,048 tones, and the top (``kowmung_feq_35b``) distributes the tones,
merges the equalized tones, streams the error report and holds the AHB-Lite
slave. It is built in IHP SG13G2.

This document states where the derivative differs from *Kowmung-FEQ
specification*, which you should read first. Every rule of that
specification that is not changed here holds for the derivative as it is,
with 1,024 read as 2,048 wherever it counts the tones of a band. The ports
and registers are given in *Kowmung-FEQ-35b interface*.

.. list-table::
   :header-rows: 1

   * - Item
     - 17a (release 2.1)
     - 35b (release 3.0)
   * - levels
     - ``kowmung_feq``, ``feq_band``
     - ``kowmung_feq_35b``, ``feq_band_35b``
   * - tones a band, a symbol
     - 1,024, 4,096
     - 2,048, 8,192
   * - symbol on the bus, ``symbol_cycles``
     - 1,025 T = 8,200, 8,192
     - 2,049 T = 16,392, 16,384
   * - tap stores
     - 2 x RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2 x RM_IHPSG13_1P_2048x64_c2_bm_bist
   * - error store
     - RM_IHPSG13_1P_1024x32_c2_bm_bist, one error a word
     - RM_IHPSG13_1P_1024x64_c2_bm_bist, two errors a word
   * - tap-store read
     - one cycle
     - two cycles, with a multicycle path
   * - error report
     - 4,096 / 2^s words, drains in the idle window
     - 8,192 / 2^s words, may run into the next symbol
   * - ``ID``
     - 0x4B464551
     - 0x4B463500, with a product and a revision field
   * - ``INDEX.TONE``, partition ``err_addr``
     - 10 bits
     - 11 bits
   * - partition die, top die
     - 1,955.5 x 990.4 um, 2,754.7 x 4,116.4 um
     - about 2,490 x 1,245 um, about 3,445 x 5,145 um

The product's ports, pins by edge, clocks, modes, latency and port prefixes
are those of 17a. ``LANES`` is 1, and the derivative is specified for one
lane only.

Data flow
---------

Tone bus
~~~~~~~~

A symbol is one leading beat and 2,048 data beats on the 128-bit tone bus,
exactly T = 8 cycles apart, each with ``tone_valid`` high for one cycle and
the leading beat with ``tone_lead`` high as well. Data beat n (n = 0 to
2047) carries tone 2048b+n in lane b. Lane b of the leading beat carries
tone 2048b-1, the lower neighbour of band b, and band 0 uses lane 0 of the
leading beat as sent. The distributor copies lane b+1 of data beat 0, tone
2048(b+1), to band b as its upper neighbour, and band 3 takes zero.

A symbol occupies 2,049 T = 16,392 cycles of the bus. Symbols come every
25,000 cycles, so the bus is idle for about a third of the time. The next
leading beat may come 5 T = 40 cycles after the last data beat at the
earliest, as in 17a.

Band edges
~~~~~~~~~~

For tone k = 0 to 2047 of band b, with X(-1) the lower and X(2048) the
upper neighbour, the window, equalizer, slicer, error and update are those
of *Arithmetic*, *Slicer* and *Leaky LMS update* in *Kowmung-FEQ
specification*. At the two edges of a band:

.. list-table::
   :header-rows: 1

   * - Tone of band b
     - Window
     - Equalizer
   * - 0
     - Y(0) = 2 X(0) - X(-1) - X(1), X(-1) from lane b of the leading beat
     - S(0) = C0(0) Y(0) + C+(0) Y(1), since Y(-1) = 0
   * - 2047
     - Y(2047) = 2 X(2047) - X(2046) - X(2048), X(2048) from lane b+1 of data beat 0 (0 for band 3)
     - S(2047) = C-(2047) Y(2046) + C0(2047) Y(2047), since Y(2048) = 0

Y(-1) and Y(2048) are zero, so the update of C-(0) and of C+(2047) has a
zero product and only the leak acts on those taps. Tone 2047 of band b and
tone 2048(b+1)-1 carried in lane b+1 of the leading beat are one tone, sent
twice by the FFT engine. The window of band b never reads lane b+1 of any
beat but data beat 0. When data beat 0 is missing, its tones and the upper
neighbour X(2048) of every band are taken as zero.

Lane schedule
~~~~~~~~~~~~~

Tone period p runs from p = -1 (the leading beat) through 0 to 2047 (the
data beats) and 2048 to 2051 without a beat, and phase f (0 to 7) is the
cycle of the period, counted from the cycle in which the partition's input
register holds the beat. The datapath work of each phase is that of 17a.
Only the tap-store cycles move, because a tap-store read takes two cycles
(see *Tap-store read*).

.. list-table::
   :header-rows: 1

   * - Phase
     - Datapath in period p
     - Tap stores in period p
     - Error store in period p
   * - 0
     - window Y(p-1); product C+(p-2) Y(p-1), which completes S(p-2)
     - disabled, since it follows the read of record p
     - free
   * - 1
     - product C0(p-1) Y(p-1)
     - write-back of record p-4; the capture flops load record p at the end of the phase
     - free
   * - 2
     - product C-(p) Y(p-1), which starts S(p); record p is valid
     - free for access
     - free
   * - 3
     - update product of tone p-3 with Y(p-4)
     - free for access
     - free
   * - 4
     - update product of tone p-3 with Y(p-3)
     - free for access
     - write of E(p-3) in a captured symbol, as in 17a; otherwise free
   * - 5
     - update product of tone p-3 with Y(p-2)
     - free for access
     - free
   * - 6
     - no new product
     - free for access writes, not for reads
     - free
   * - 7
     - no new product
     - read of record p+1
     - free

A phase in the table is the cycle in which the store's enable is high, and
the macro acts on the rising edge that ends it. The pipeline reads record k
in phase 7 of period k-1, for k = 0 to 2047, so periods -1 to 2046 hold a
read. It writes record k back in phase 1 of period k+4, so periods 4 to
2051 hold a write-back, when the update is applied. The record of tone k is
held in registers between the two. The error E(k) of a report symbol is
written in period k+3 as in 17a, into its half of the error store's word
k/2.

A register access uses the tap stores in phases 2 to 6 while a symbol is in
progress, reads in phases 2 to 5 only, and any cycle between symbols. Every
tap-store read, the pipeline's and an access's, is followed by a cycle in
which both tap stores are disabled.

Tap-store read
~~~~~~~~~~~~~~

The 2048x64 macro's clock-to-output at the slow corner is 9.0 ns at the
smallest load and input slew of its Liberty table, and up to 9.29 ns over
the table, where the 1024x64 gives 7.3 ns. A capture in one cycle needs
9.0 x 1.05 (late derate) + 0.3 ns (setup uncertainty) + about 0.4 ns (setup of
a scan flop) = 10.15 ns before any wire, which misses the 10 ns cycle. The
read therefore takes two cycles.

The read edge is the rising edge at the end of the cycle in which a tap
store is enabled for a read. Both tap stores are disabled in the cycle
after a read, so their outputs do not change at the first edge after the
read edge, and the capture flops at their data pins load at the second edge
after it. For the pipeline's read of record p in phase 7 of period p-1, the
store is disabled in phase 0, the capture flops load at the end of phase 1,
and the record is valid in phase 2 of period p, which is where 17a has it.
An access read in phase f (2 to 5) is captured at the end of phase f+1, and
``DATA0`` to ``DATA3`` take the record after that, as in 17a.

The partition's constraints carry ``set_multicycle_path -setup 2`` and
``-hold 1`` from the clock pins of the two tap stores to these capture
flops, and to no other endpoint. The hold check then stays at the read
edge, which is correct because no tap-store cycle launches new data at the
first edge. An assertion in the store's RTL shows the exception true. It
stops the simulation with an error when either of these happens:

* a tap store is enabled in the cycle after a read;
* the capture flops load at any edge other than the second after a read.

The assertion runs in every bench run on RTL. A simulation without it
cannot show the exception, because the memory model changes its output at
the clock edge and a capture at the first edge gives the same data. A store
that captures at the first edge must therefore fail the bench. Every flat
timing run of the derivative reads the same exception on each ``u_band*``
and the 2048x64 Liberty, and the hand-off constraints carry it.

The error store keeps the one-cycle capture of 17a. Its 1024x64 macro's
7.3 ns, derated, with the half multiplexer, setup and uncertainty takes
about 8.9 ns. The error store is read only for the report and for access,
off the tone path, so the latency does not change.

Latency
~~~~~~~

Latency is counted as in 17a, from the cycle in which a data beat is on
``tone_data`` to the cycle in which its equalized tone is on ``eq_data``.
The stages of 17a stay, and the two-cycle tap-store read adds none, since
the record is valid in the same phase as in 17a.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Place
   * - lookahead to beat k+2
     - 2 T = 16
     -
   * - top input register
     - 1
     - west strip, at the tone pins
   * - west station
     - 1
     - west strip, beside the band's west edge
   * - partition input register
     - 1
     - partition, west edge
   * - window and first multiplier stage
     - 1
     - partition
   * - second multiplier stage
     - 1
     - partition
   * - sum of the three products, round, saturate
     - 1
     - partition
   * - partition output register
     - 1
     - partition, east edge
   * - east station
     - 1
     - east strip, beside the band's east edge
   * - top output register and merge
     - 1
     - east strip, at the ``eq_`` pins
   * - total
     - 25
     -

Every band has the same stages, so the latency is 25 cycles for every tone
of every band and the spread is 0. The latency is the bound, so no stage
can be added. The tone runs in the west strip stay one hop each, about
1.3 mm to the outer bands. The ``eq_`` beats of a symbol come T cycles
apart with ``eq_first`` on tone 0, and ``symbol_cycles`` is 2,048 T =
16,384.

Protocol errors
~~~~~~~~~~~~~~~

The checks of *Protocol errors* in *Kowmung-FEQ specification* hold with
the data slots at lead + (n+1) T for n = 0 to 2047. A symbol is in progress
from the accepted leading beat to the end of period 2051, which holds the
write-back of tone 2047, and a leading beat before then is ignored and sets
``LEAD``. All 2,048 equalized tones of a symbol are sent, whatever the bus
did.

Error report
------------

Capture and stream
~~~~~~~~~~~~~~~~~~

A report is armed by writing ``REPORT.ARM``. Each partition writes E(k) of
the next symbol whose leading beat it accepts into its error store and
reports its store full once the write of E(2047) is issued. When all four
are full, the top reads the four error stores, band 0 first and each in
tone order, and streams the words under ``err_valid`` and ``err_ready``
with ``err_last`` on the final word. Each band is read as one burst of
back-to-back reads into the FIFO of 8 words, as in 17a. After the last word
has been transferred, the top releases all four bands together.

A report at step s (``REPORTSTEP.STEP``) carries the errors of tones 0,
2^s, 2 x 2^s and so on up to 2,048 - 2^s of each band, 8,192 / 2^s words.
The partitions capture all 2,048 errors whatever the step. The drain steps
a 14-bit word index (band in bits 12 to 11, tone in bits 10 to 0) by 2^s,
so the last read of a band carries into the next band and the last read of
band 3 ends the burst.

A full report takes at least 8,192 cycles of transfers and the round trip
of the first read, about 8,200 cycles, with ``err_ready`` always high, and
about 10,900 cycles at the 75% ``err_ready`` of the sustained workload. The
idle window after a symbol, from its last equalized beat to 16 cycles
before the next leading beat, is 25,000 - 16,409 - 16 = 8,575 cycles, since
the last equalized beat comes 2,048 T + 25 = 16,409 cycles after the
leading beat. The drain starts about 10 cycles after the last equalized
beat, so a report fits the idle window only with ``err_ready`` high in
about 96% of the cycles or more. Below that it runs into the next symbol,
by about 2,300 cycles in the workload, and one band's report gate runs
through the whole idle window.

Report into the next symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 17a rules decide what happens when the report of symbol N is still
draining as symbol N+1 arrives, and the derivative keeps them. A band holds
its report from ``err_full`` until the release after the last word, and a
full band captures no error. A new report is armed only once the previous
one has drained and every band has been released, and its capture starts
with the first complete symbol after that arm. So the report always carries
the errors of symbol N alone, word for word as captured, and the errors of
the symbols during the drain are never captured.

.. list-table::
   :header-rows: 1

   * - What meets the drain of symbol N's report
     - Outcome
   * - the pipeline of symbol N+1 in any band
     - both go on at full rate; the pipeline uses the tap stores and the report reads use the error store, and the band's store and report gates are open while the pipeline runs; the equalized tones, latency and tap updates of N+1 are those of any symbol
   * - the error writes of symbol N+1
     - none are made, since every band is full; symbol N+1 is not captured
   * - a write of ``REPORT.ARM`` while armed or draining
     - ignored; ``TOPSTATUS.ARMLOST`` is set
   * - a write of ``REPORT.ARM`` after the drain, while a symbol is in progress
     - taken; the capture starts with the next leading beat that the bands accept, so the symbol in progress is not captured
   * - an arm that reaches the bands in the cycle in which they accept a leading beat
     - the report captures the symbol after it, as in 17a
   * - a write of ``REPORTSTEP``
     - ignored until every band has been released
   * - an access command on the error store
     - waits until the band is released, so the stream carries the captured words
   * - an access command on the tap stores
     - served in the free phases of *Lane schedule*, as in any symbol
   * - a main reset
     - the report is dropped, ``err_valid`` falls at once and ``REPORTSTEP`` returns to 0
   * - an AHB reset
     - the report goes on to its last word at its step

The report state in ``STATUS`` of each band reads 3 (full) from
``err_full`` to the release. During symbol N+1 ``BUSY`` reads 1 beside it,
so software sees a band that equalizes symbol N+1 while it still holds the
report of N.

Memories
--------

Each partition holds three single-port SRAMs, 12 in all, each behind a
wrapper that ties the BIST inputs low and ``A_DLY`` high.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - tap store 0
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 784.48 x 626.70
     - tone record bits 63 to 0 of tone k in word k
   * - tap store 1
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 784.48 x 626.70
     - tone record bits 127 to 64 of tone k in word k
   * - error store
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - E(2j) in bits 31 to 0 and E(2j+1) in bits 63 to 32 of word j

The tone record and the error word (Er in bits 31 to 16 and Ei in bits 15
to 0 of each half) are laid out as in 17a. The tap stores write whole
words, with the bit mask at all ones. The error store writes one half of a
word at a time. An error write or an access write of tone k sets ``A_BM``
high over bits 32(k mod 2)+31 to 32(k mod 2) and low over the other half,
which keeps its value. No write of the error store reads the word first. A
read of tone k reads word k/2, and a multiplexer ahead of the capture flops
takes the half of tone k.

The kit has no 2048x32 macro, and banks of 1024x64 would take 20 macros,
7% more macro area and bank multiplexers at the data pins, so the error
store packs two errors a word.

Registers
---------

The register map is that of release 2.1, ``TOPSTATUS.ARMLOST`` included,
and is given whole in *Kowmung-FEQ-35b interface*. Three things change:

* ``INDEX.TONE`` is bits 10 to 0, and the tone index that the top carries
  to a partition in ``acc_wdata`` grows with it. A ``FILL`` writes tones 0
  to 2047 and takes about 2,060 cycles when the band is idle.
* ``ID`` reads 0x4B463500, with 0x4B46 in bits 31 to 16, ``PRODUCT`` =
  0x35 in bits 15 to 8, zero in bits 7 to 4 and ``REVISION`` = 0 in bits
  3 to 0.
  17a reads 0x4B464551, so software tells the products apart by
  ``PRODUCT``.
* Each bit of ``REVISION`` is driven by a tie cell of its own
  (``sg13g2_tielo`` for a 0). The four tie cells stand together beside the
  AHB slave's read multiplexer, which serves ``ID`` on ``hclk`` at the
  north end of the east strip. A later metal-only change then flips a bit
  by moving its multiplexer input from its tie-low cell to the tie-high
  cell of the nearest spare island, which the spare cover puts within
  200 um, where ties beside the access hub would need a reroute of about
  2.5 mm.
  Synthesis must keep the four cells, and the floorplan finds them by
  instance name.

Clocks, resets and modes
------------------------

Clocks, clock gating, resets with their minimum lengths, modes and scan are
those of *Clocks, resets and modes* in *Kowmung-FEQ specification* (release
2.0). The partition keeps two scan chains and the top nine, so
``scan_in[8:0]`` and ``scan_out[8:0]`` are unchanged.

Each partition has three clock gates near the root of its tree, one more
than 17a, because the derivative's report runs through the whole idle
window:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Open while
     - Closed in a main reset from
   * - pipeline gate
     - window, lane, slicer and update
     - as in 17a, from the leading beat until the last write-back
     - the sixth edge
   * - store gate
     - the two tap stores, their capture flops, the command logic and the
       ``INDEX`` and ``DATA`` registers
     - a symbol is in progress, a command is pending or an ``acc_``
       request is being served
     - the fourth edge
   * - report gate
     - the error store, the registers that drive it, the error word's
       capture flops and the ``err_rvalid`` pipeline
     - the store gate is open, or an ``err_`` read is in progress (from
       the request until ``err_rvalid``)
     - the fourth edge

A report read therefore clocks only the error store and the few registers
of its read path, and the tap stores, their 128 capture flops and the
staging registers stay still while a report drains. Every use of the error
store by the pipeline or a command comes with the store gate open, so the
report gate is open for it too. With a report running into the next
symbol, the pipeline and the report reads keep the gates open together,
and neither waits for the other. The partition's input register and the
request flops of ``acc_`` and ``err_`` stay on the free clock, as in 17a.

The edges in the last column are rising edges of ``clk``, counted from
the fall of ``rst_n`` at the block's pin. The top passes that fall to the
partitions at once. The partition's two-stage reset synchronizer takes it
on the first two edges and raises the sequencer's quiesce term, which
removes the enable of the store gate and of the report gate, so the gate
cells' latches hold both gates closed from the third edge. The bound is
the fourth edge because a fall close to an edge may reach the first stage
one edge late. The report gate closes with the store gate, not with the
partition's own reset, even when the reset cuts an ``err_`` read. That
reset asserts two stages after the quiesce term and clears the pipeline
gate's enable and the read in progress, so the pipeline gate is closed
from the sixth edge.

From release 3.1.1 the AHB slave's synchronizers of the main domain's
released-reset flag and of the hub's acknowledge have no reset, as in
release 2.1.1 of 17a (*Release 2.1.1* in *Kowmung-FEQ specification*),
so ``rst_n`` clears no ``hclk`` register. The partition of release 3.1
is kept, and so is the routed top of release 3.1, whose clock trees the
chip is balanced to. The change is made in its metal layers alone: the
four synchronizer flops' reset pins are tied high through the buffers
that carried ``rst_n`` to them alone, from a spare tie cell, and no cell
is added, removed or moved.

Port budgets
------------

Every partition port is still taken or driven by a flop on each side, and
the budgets of *Kowmung-FEQ port budgets* hold with the figures of that
document. The stack of the derivative is about 1 mm taller (about 5,060 um
against 4,041 um as built in 17a), so the runs in the east strip from the
packer and the hub to the outer bands grow by up to about 0.5 mm, or 0.25
ns at 0.5 ns/mm. The west strip keeps one hop from each station to its
band.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget (ns)
     - Top's share, 17a (ns)
     - Top's share, 35b estimate (ns)
   * - ``tone_*`` in
     - 5.0
     - 1.71 (``u_band3``)
     - about 1.7, the station stays beside its band
   * - ``acc_*`` in
     - 6.0
     - 4.20 (``u_band3``)
     - about 4.45
   * - ``err_*`` in
     - 6.0
     - 3.21 (``u_band3``)
     - about 3.45
   * - ``eq_*`` out
     - 5.0
     - 1.37 (``u_band0``)
     - about 1.4, the station stays beside its band
   * - ``acc_ack``, ``acc_rdata`` out
     - 6.0
     - 5.19 (``u_band0``)
     - about 5.3
   * - ``err_full``, ``err_rvalid``, ``err_rdata`` out
     - 6.0
     - 5.59 (``u_band3``)
     - about 5.85

The 17a figures are those of ``make-signoff-5``. The access outputs of
``u_band0`` grow less than the report outputs of ``u_band3``, because the
hub sits level with ``u_band0`` beside the AHB slave. The report outputs of
``u_band3`` keep only about 0.15 ns of their budget, so the packer sits in
the middle of the east strip, level with the channel between ``u_band1``
and ``u_band2``. The four partitions are one hardened block in R0, so their
pins can't move band by band. The ``err_`` pins therefore stay near the
middle of the partition's east edge, which puts those of the two outer
bands as close to the middle of the strip as one pin order allows. The
partition's own shares do not change, since its port flops stay at the pins
and the error store's half multiplexer lies ahead of the capture flops,
inside the partition.

Floorplan
---------

Partition
~~~~~~~~~

The macros take M = 2 x 784.48 x 626.70 + 784.48 x 336.46 um2 = 1.247 mm2.
The cell area is estimated at A = 0.32 mm2 after scan, clock tree and
repair. That is 17a's 0.29 to 0.30 mm2 with wider tone counters, the error
store's half multiplexer and the spare islands of a larger area. At 52% the
core is (A + M) / 0.52 = 3.01 mm2, which at 2:1 is about 2,455 x 1,228 um.
With the margins of 17a (27.8 um across and 26.5 um down) the die is about
2,485 x 1,255 um. It is taken as about 2,490 x 1,245 um (3.10 mm2) until
the outline is set from the measured area.

The two tap stores stand side by side along the north edge, 2 x 784.48 +
20 = 1,589 um with the gap between them, with their pins facing south into
the logic below. The error store sits in the south-east corner, mirrored so
that its pins face north, next to the error path and the access port. The
data flow runs west to east as in 17a, and every macro has a halo of 10 um.
The pins by edge, the layers and the grid are those of 17a.

Top
~~~

The top stacks the four partitions north to south, all in R0, with channels
of at most 30 um. With partitions of 2,490 x 1,245 um and 30 um channels
the stack is 4 x 1,245 + 3 x 30 = 5,070 um, and the core 5,100 um tall with
15 um margins. At 3:2 the core is 3,400 um wide, which leaves strips of
(3,400 - 2,490) / 2 = 455 um inside the core, about 475 um to the die edge.
With the margins of 17a (40.7 um across and 45.4 um down) the die is about
3,441 x 5,145 um (17.7 mm2), taken as about 3,445 x 5,145 um. Channels of
seven rows (26.5 um), as built in 17a, take the stack to about 5,060 um.

The locked limits carry ceilings on the die area of 3,200,000 um2 for the
partition and 18,300,000 um2 for the top. At a cell area 10% above the
estimate (0.352 mm2) the partition's core is 3.075 mm2 and its die about
2,508 x 1,267 um = 3.18 mm2, so the partition's ceiling holds up to about
14% above. The top around those partitions is about 3,491 x 5,221 um =
18.23 mm2 with channels of seven rows and 3,498 x 5,232 um = 18.30 mm2
with full 30 um channels. The top's ceiling therefore holds up to about 12%
above the estimate with the channels of 17a, and only up to 10% with 30 um
channels, so keep the channels at seven rows.

The outline is set again from measured areas. The partition's floorplan
computes its core from the synthesized cell area with the scan growth and
an allowance for the clock tree and repair, as in 17a, and the top's
outline follows from the partition's. The own floorplan check measures
utilization, ratios and channels, and takes the tap and error stores by
instance, not by macro name.

Power
-----

The IR split of 17a holds: 2.0% for the partition from its TopMetal1 pins
and 1.0% for the top from its TopMetal2 straps, with the sum within 1.0%.

Idle ratio
~~~~~~~~~~

Idle power is the standard-cell power with no tones arriving, in the idle
window of the sustained workload, and must be at most 15% of the
standard-cell power in its active window. In 17a a full report at 75%
``err_ready`` took about 5,500 cycles of a 16,770-cycle idle window, so a
band's store gate ran in 32% of it and the ratio was 11.0%. In the
derivative the same report takes about 10,900 cycles against an idle window
of 8,575, so one band's report gate and the packer run through the whole
idle window. With the store gate of 17a in its place, which also clocks the
tap stores' 128 capture flops and the 128 staging flops in every report
read, the ratio came to 15.4% on the first layouts, over the limit, so the
report reads have a gate of their own. The 17a figure does not carry over,
and the ratio is measured on the derivative's workload.

The workload arms a full report (s = 0). Its idle window runs from the last
equalized beat of the report symbol to 16 cycles before the next leading
beat, as in 17a. Its active window runs from the leading beat to the last
equalized beat of the first symbol that starts after the report has ended,
so that the active figure holds no report reads and the ratio is not
lowered by them. The workload therefore sends at least two symbols after
the report symbol.

Spare cells
-----------

Both levels carry spare islands with the mix of release 2.0 and its cover
of 200 um, sited as in *Spare cells* of *Kowmung-FEQ specification*. The
larger partition and strips take more islands, and their count is measured
on the placed layout. From release 3.1 the spare flops are clocked behind a
gate that only ``test_mode`` opens, so no island joins a chain at its head:
a chain that started at a spare flop would leave its scan input without a
check in the functional mode.

Figures
-------

The top-level bench prints these figures in the sustained workload, and the
top's locked limits hold them.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Bound
   * - ``FIGURE latency N``
     - largest latency over the bands and tones, in cycles
     - at most 25
   * - ``FIGURE latency_spread N``
     - largest minus smallest band latency
     - 0
   * - ``FIGURE symbol_cycles N``
     - cycles from a symbol's first equalized beat to T cycles after its last
     - at most 16,384

The latency on the final netlist and the idle ratio are measured by the
project's own scripts, as in 17a.
