Kowmung-FEQ specification
=========================

Kowmung-FEQ is the frequency-domain equalizer of a VDSL2 17a receiver. It
takes the 4,096 tones of each DMT symbol from the FFT engine, applies a
Hann window across neighbouring tones, equalizes each tone with a
three-tap complex filter whose side taps cancel residual inter-carrier
interference, slices the result to the tone's QAM constellation, and
adapts the taps with a leaky LMS update. It is built in IHP SG13G2 for a
100 MHz main clock.

The design has two levels. Four identical hardened partitions
(``feq_band``, instances ``u_band0`` to ``u_band3``) each own one band of
1,024 tones. The top (``kowmung_feq``) distributes the tones, merges the
equalized tones onto one bus, streams the error report and holds the
AHB-Lite slave. The ports and registers are given in *Kowmung-FEQ
interface*; this document gives the function, the timing, the clocking and
the floorplan.

Data flow
---------

Tone bus
~~~~~~~~

A symbol is one leading beat and 1,024 data beats on the 128-bit tone
bus. Every beat has ``tone_valid`` high for one cycle, and the leading
beat also has ``tone_lead`` high. Data beat n carries tone 1024b+n in lane
b (bits 32b+31 to 32b), with the real part in the upper 16 bits. Lane b of
the leading beat carries tone 1024b-1, the lower neighbour of band b. The
upper neighbour of band b is tone 1024(b+1), which the top takes from lane
b+1 of data beat 0. Band 3 takes zero as its upper neighbour, and band 0
uses lane 0 of the leading beat as sent.

The beats of a symbol are exactly T cycles apart, where T = 8 / ``LANES``
is the tone interval. With the chosen single lane T is 8, and a symbol
occupies 1,025 T = 8,200 cycles of the bus. Symbols arrive every 25,000
cycles (4 kHz), so the block is idle for about two thirds of the time.

The leading beat of the next symbol may come at the earliest 5 T cycles
after the last data beat of the previous one (40 cycles with one lane).
This gap lets the previous symbol's last update be written back before
the next symbol reads its first tone record. A leading beat that comes
earlier is ignored and reported, as described under *Protocol errors*.

Arithmetic
~~~~~~~~~~

All values are two's complement integers. The names below give the
integer held in the design and the real value that it stands for.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits (each part)
     - Real value
   * - input tone X
     - 16
     - X / 2^15
   * - windowed tone Y
     - 18
     - Y / 2^17
   * - tap C
     - 20
     - C / 2^16
   * - equalized tone Z, decision D, error E
     - 16
     - value / 2^15

For each tone k = 0 to 1023 of a band, with X(-1) the lower neighbour and
X(1024) the upper neighbour:

.. list-table::
   :header-rows: 1

   * - Step
     - Integer operation
   * - Window
     - Y(k) = 2 X(k) - X(k-1) - X(k+1), exact, for real and imaginary parts
   * - Equalizer
     - S(k) = C-(k) Y(k-1) + C0(k) Y(k) + C+(k) Y(k+1), complex, exact, with Y(-1) = Y(1024) = 0
   * - Output
     - Z(k) = sat16((S(k) + 2^17) >> 18), for each part
   * - Slicer
     - D(k) from Z(k) and the bit loading b(k), see *Slicer*
   * - Error
     - E(k) = sat16(D(k) - Z(k)), for each part
   * - Update
     - see *Leaky LMS update*

The window is exactly y = x/2 - x(k-1)/4 - x(k+1)/4, since Y / 2^17 =
(2 X(k) - X(k-1) - X(k+1)) / 2^17. Here ``>>`` is an arithmetic shift
(floor), so the rounding of Z is half up, and sat16 clips to -32,768 and
32,767. A tap of 2^16 is a gain of one on y, so a tap C0 of 2^17 with the
side taps at zero passes an isolated tone unchanged.

Slicer
~~~~~~

The bit loading b (0 to 15) selects the constellation. Each constellation
point (p, q) has odd integer coordinates, as in VDSL2, and stands for the
value D = (p g, q g) with the grid step g = 2^(15 - ceil(b/2)).

.. list-table::
   :header-rows: 1

   * - b
     - Points
     - g
   * - 0
     - D = (0, 0), no constellation
     - none
   * - 1
     - (1, 1) and (-1, -1)
     - 2^14
   * - 3
     - (1, 1), (1, -1), (-1, 1), (-1, -1), (-3, 1), (1, 3), (3, -1), (-1, -3)
     - 2^13
   * - 2, 4, ... 14
     - all odd p, q with \|p\|, \|q\| < 2^(b/2)
     - 2^(15 - b/2)
   * - 5, 7, ... 15
     - all odd p, q with \|p\|, \|q\| < 3 * 2^((b-3)/2), except those with both \|p\| and \|q\| > 2^((b-1)/2)
     - 2^(15 - (b+1)/2)

The odd loadings of 5 and more are the cross constellations: for b = 5,
the 6 x 6 square without its four corners.

The slicer returns the point nearest to Z in Euclidean distance. The ties
are resolved as follows, and the reference model follows the same rules:

* b = 0: D = 0, so E = sat16(-Z), which is reported like any other error.
* b = 1: (1, 1) when Zr + Zi >= 0, else (-1, -1).
* b = 3: the first nearest point in the order of the table.
* Square and cross constellations: each part is first sliced alone to
  p = 2 floor(Zr / 2g) + 1, clipped to the largest coordinate, so a value
  on a decision boundary goes to the larger point. For a cross
  constellation, a clipped result in a removed corner is then moved
  inward on one axis to 2^((b-1)/2) - 1 with its sign kept: on the
  imaginary axis when \|Zr\| > \|Zi\|, else (ties included) on the real
  axis.

For square constellations the slice needs no clipping, since g 2^(b/2) is
exactly 2^15: D is Z with its bits below g cleared and bit log2(g) set.

Leaky LMS update
~~~~~~~~~~~~~~~~

Each tone record holds the three taps, the bit loading b(k) and the step
exponent mu(k) (0 to 15). The update is applied when adaptation is
enabled and b(k) is not zero. Each tap j of {-, 0, +} is updated with its
own windowed tone Yj, which is Y(k-1), Y(k) and Y(k+1) respectively:

* P = E(k) * conj(Yj), complex and exact (Pr = Er Yjr + Ei Yji, Pi = Ei Yjr - Er Yji);
* G = (P + 2^(15 + mu)) >> (16 + mu), for each part;
* L = C >> leak when the band's leak setting is not zero, else 0;
* C_new = sat20(C - L + G), clipped to -2^19 and 2^19 - 1.

This is c = c - c 2^-leak + 2^-mu e conj(y) in the real values, with the
leak set per band (``CTRL.LEAK``, 1 to 15, or 0 for none). Y(-1) and
Y(1024) are zero, so their products are zero and only the leak acts on
those taps. When the update is not applied the record is not written.

Lane schedule
~~~~~~~~~~~~~

Each tone needs six complex products: three for S(k) and three for its
update. The multiply-accumulate lane is one complex multiplier (four 20 x
18 signed products) in two pipeline stages, followed by an accumulator.
With ``LANES`` = 1 the lane takes a tone every 8 cycles and serves both
kinds of product. With ``LANES`` = 2 the first lane computes S and the
second lane the updates, and a tone is taken every 4 cycles. The whole
chain follows ``LANES``: the FFT engine sends a beat every T cycles and a
symbol passes in 1,024 T cycles.

Tone period p (p = -1 for the leading beat, 0 to 1023 for the data beats)
begins in the cycle in which the partition's input register holds the
beat of tone p. Periods 1024 to 1027 follow without a beat. In phase f of
period p (f = 0 to T-1) the partition does the following. The last
product of S(k) waits for beat k+2, and the other two are computed in the
two periods before it, so that every product in period p uses Y(p-1).

.. list-table::
   :header-rows: 1

   * - Phase (LANES = 1)
     - Phase (LANES = 2)
     - Work in period p
   * - 0
     - 0
     - window Y(p-1); product C+(p-2) Y(p-1), which completes S(p-2); tap-store read of record p
   * - 1
     - 1
     - product C0(p-1) Y(p-1); tap-store write-back of record p-4
   * - 2
     - 2
     - product C-(p) Y(p-1), which starts S(p)
   * - 3 to 5
     - 0 to 2, second lane
     - update products of tone p-3 with Y(p-4), Y(p-3) and Y(p-2)

So the record of tone k is read in phase 0 of period k and written back in
phase 1 of period k+4, with both values of ``LANES``. Its taps are held in
registers in between. While a symbol is in progress, phases 2 to 7 (one
lane) or 2 and 3 (two lanes) of the tap stores are free for register
access, and between symbols every cycle is. The error E(k) of a report
symbol is written into the error store in period k+3. The leak setting is
sampled once for each record, with its first tap, so that the three taps
of a record always see the same setting.

Latency
~~~~~~~

Latency is counted from the cycle in which a data beat is on the top's
``tone_data`` to the cycle in which its equalized tone is on ``eq_data``.
It is 2 T + 9 cycles for every tone of every band: 25 with one lane and 17
with two. The nine register stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
   * - top input register
     - west strip, at the tone pins
   * - west station
     - west strip, beside the band's west edge
   * - partition input register
     - partition, west edge
   * - window and first multiplier stage
     - partition
   * - second multiplier stage
     - partition
   * - sum of the three products, round, saturate
     - partition
   * - partition output register
     - partition, east edge
   * - east station
     - east strip, beside the band's east edge
   * - top output register and merge
     - east strip, at the ``eq_`` pins

Every band has the same stages, so the four bands have the same latency
by construction. The ``eq_`` beats of a symbol come T cycles apart, and
``eq_first`` marks tone 0. The figure ``symbol_cycles`` is 1,024 T (8,192
with one lane): from the first equalized beat to T cycles after the last.

Protocol errors
~~~~~~~~~~~~~~~

Each partition runs its own schedule from the leading beat that it
accepts, and checks the bus against it. The checks set sticky bits of the
band's ``STATUS`` register and change nothing else.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - no beat in a data slot (lead + (n+1) T, n = 0 to 1023)
     - the tone is taken as zero; ``MISSING`` is set
   * - a leading beat in a data slot
     - the tone is taken as zero; ``MISSING`` and ``LEAD`` are set
   * - a leading beat while a symbol is in progress, including the 5 T cycles after its last data beat
     - ignored; ``LEAD`` is set
   * - a data beat outside a data slot (early, late, or with no symbol in progress)
     - ignored; ``STRAY`` is set
   * - ``tone_lead`` without ``tone_valid``
     - ignored

A symbol is in progress from the accepted leading beat to the end of
period 1027, which holds the write-back of tone 1023. All 1,024 equalized
tones of a symbol are sent, whatever the bus did. When data beat 0 is
missing, the upper neighbour X(1024) is zero as well.

Error report
~~~~~~~~~~~~

A report is armed by writing ``REPORT.ARM``. Each partition then writes
E(k) of the next symbol whose leading beat it accepts into its error
store, and reports its store full once E(1023) is written. When all four
are full, the top reads the four error stores, band 0 first and each in
tone order, and streams the words on ``err_data`` under ``err_valid`` and
``err_ready``, with ``err_last`` on the final word. Each band is read as
one burst of back-to-back reads into a FIFO of 8 words, which covers the
round trip of the read port. Error words are written only in the armed
symbol, and no new report can be armed until the stream has ended.

The report step s, held in ``REPORTSTEP.STEP``, selects which errors are
read. A report carries the errors of tones 0, 2^s, 2 x 2^s and so on up
to 1,024 - 2^s of each band, which is 4,096 / 2^s words, and each error
store is clocked for about 1,024 / 2^s cycles. The partitions capture
all 1,024 errors whatever the step, and only the top's read addresses
follow it. The drain steps its 13-bit word index (band in bits 11 to 10,
tone in bits 9 to 0) by 2^s, so the last read of a band carries into
the next band and the last read of band 3 ends the burst. With s = 0
the report is the full report of 4,096 words, word for word.

``REPORTSTEP`` is written only while no report is armed or draining;
other writes are ignored, so a report always runs at the step that stood
when it was armed. The step is a register of its own, apart from
``REPORT``, because software that writes ones into the unused bits of
``REPORT`` must still get the full report.

An arm write that comes while a report is armed or draining is ignored,
and ``TOPSTATUS.ARMLOST`` records it, so that software which armed at the
wrong moment does not wait for a report that never comes. The flag is
sticky until software writes 1 to it, as ``ALIGN`` is, and the main reset
clears it. ``ID`` is unchanged, so software can't tell this revision from
the one before it by ``ID``.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 10 ns
     - main clock of the top and the partitions
   * - ``hclk``
     - 20 ns
     - AHB-Lite slave, asynchronous to ``clk``
   * - shift
     - 40 ns
     - both clock pins in the ``shift`` mode

Clock gating
~~~~~~~~~~~~

Clock gates are ``sg13g2_slgcp_1`` integrated gates behind the wrapper
``feq_clock_gate``, with their test enable on ``test_mode``.

Each partition has two gates at the root of its clock tree:

* the pipeline gate clocks the window, the lane, the slicer and the
  update, from the accepted leading beat until the symbol ends;
* the store gate clocks the three SRAMs, their capture flops and the
  access and report logic, while a symbol is in progress, an ``acc_``
  request is pending or an ``err_`` read burst is running.

The partition's input register (``tone_valid``, ``tone_lead``,
``tone_data``, ``tone_upper``), the request flops of ``acc_`` and
``err_``, the reset sequencer and the band's control and status
registers stay on the free-running branch. A leading beat that arrives
after an idle gap is therefore captured whole, and the gate enables
follow from registered state.

In the top, the input register is free-running. Each west station's gate
takes its enable combinationally from the valid bit of the input
register, and each east station's gate from the partition's ``eq_valid``,
so a gated stage wakes in the cycle that brings its beat.

Resets
~~~~~~

``rst_n`` resets the main domain, ``hresetn`` the AHB domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Minimum length
   * - ``rst_n``
     - top: asserts asynchronously, releases through a two-stage synchronizer of ``clk`` and five further stages; partitions: asserts and releases synchronously, see below
     - 8 cycles of ``clk`` and 3 cycles of ``hclk``, with both clocks running
   * - ``hresetn``
     - asserts asynchronously, released by the AHB master on an ``hclk`` edge; drives the AHB slave's flops directly
     - 4 cycles of ``hclk``, with ``clk`` running

A partition takes its reset from the top's synchronized main reset and
synchronizes both edges of it again to ``clk``. Its sequencer first
closes the store gate and blocks every SRAM enable, and asserts the
partition's own reset two cycles later. The SRAMs therefore never see an
address or control change near a clock edge, and the tap records and the
error store keep their contents over a main reset. An access command that
has not completed when the reset asserts is lost. The top's own logic
leaves reset after the partitions, so the first access that the top
forwards always finds a partition out of reset.

A main reset alone clears the main domain and the report, and sets
``REPORTSTEP`` back to 0. The AHB slave
answers every transfer to a main-domain register with ERROR while the main
domain is in reset, and the ID register still answers. Its synchronizers
of the main domain's released-reset flag and of the acknowledge have no
reset, so the slave sees a main reset through two stages of ``hclk``. A
transfer that was waiting on the main domain therefore ends with ERROR,
or with OKAY if its acknowledge arrives first (*AHB-Lite slave* in
*Kowmung-FEQ interface*). An AHB reset alone
leaves the main domain running, so a report in progress drains to its end
at its step. A register write that an AHB reset cuts
completes exactly once or not at all, because the AHB slave's holding
registers for address, data and direction have no reset and the main
domain samples them once, on the synchronized request edge. The request
and acknowledge handshake is four-phase, so neither reset leaves it in a
state that starts an access by itself. ``test_mode`` bypasses every reset
synchronizer, so that scan controls every reset pin directly.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 10 ns, ``hclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

Scan is full scan with muxed-D scan flops, inserted after synthesis. No
chain mixes ``clk`` and ``hclk`` flops, and no chain ends on the first
stage of a synchronizer. Each partition has two chains (``scan_in[1:0]``,
``scan_out[1:0]``). The top has nine (``scan_in[8:0]``): chains 0 to 7
each pass one chain of band j/2 and a share of the top's ``clk`` flops, and
chain 8 holds the ``hclk`` flops. The scan ports are declared in the RTL
with the outputs tied low, and are wired by the scan step.

Memories
--------

Each partition holds three single-port SRAMs, 12 in all. Each sits behind
a wrapper that ties the BIST inputs low, ``A_DLY`` high and the bit mask
to all ones.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
   * - tap store 0
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - tone record bits 63 to 0
   * - tap store 1
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - tone record bits 127 to 64
   * - error store
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - error word of each tone

The tone record of 128 bits is laid out as follows, with the real part of
each tap in its upper 20 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39 to 0
     - C-
   * - 79 to 40
     - C0
   * - 119 to 80
     - C+
   * - 123 to 120
     - b, bit loading
   * - 127 to 124
     - mu, step exponent

The error word holds Er in bits 31 to 16 and Ei in bits 15 to 0. The slow
corner's read access time of the SRAMs is about 7.3 ns, so read data is
captured in flops placed at the data pins, and used in the cycle after.

Sizing
------

The first synthesis counted the cells of ``feq_band`` with both values of
``LANES``, and of the top's own logic; the counts are in the trial
synthesis run record. ``LANES`` is set to the value that comes nearest to
16,000 cells a partition. Both values are full designs, since the tone
interval follows ``LANES``.

RTL freeze
~~~~~~~~~~

The RTL of release 1.0 was frozen at commit ab3dafc. Release 2.0 merges the
report step of release 1.1 into it, and its RTL is frozen at commit
49ac3a4. A later RTL change needs a reason from a report, a review or a
failing test.

The outlines follow from the areas measured on the signed-off layouts. The
partition's standard cells take A = 0.291 mm2 after scan, clock tree and
repair, and its macros M = 0.668 mm2, so at 52% the core is (A + M) / 0.52
= 1.845 mm2, which at 2:1 is 1,921 x 960 um. The built core of 1,927.7 x
963.9 um (51.2%) lies within 0.4% of it in each direction and is kept.
The partition's die is 1,955.5 x 990.4 um with its margins. Four of them
with three channels of seven rows (26.5 um) make a stack of 4,041 um, and
the top's core is 4,071 um tall with its margins. At 3:2 the core is then
2,714 um wide, which leaves strips of 379 um, and the die is 2,754.7 x
4,116.4 um.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of about 2:1, long side west to east, at 52%
utilization. The macros take 0.668 mm2 (two tap stores of 784.48 x 336.46
um and an error store of 416.64 x 336.46 um).

Utilization counts cells and macros over the core. With a cell area A and
a macro area M, the core at 52% is (A + M) / 0.52. About 16,000 cells with
scan, clock tree and repair come to A = 0.33 mm2, so the core is 1.92 mm2,
which at 2:1 is about 1,960 x 980 um. The plan's outline
of 1,970 x 985 um is kept until the RTL is frozen, when it is derived
again from the measured area.

The two tap stores stand side by side along the north edge, 1,590 um
including the 20 um gap between them, with their pins facing south into
the logic below. The error store sits in the south-east corner, mirrored
so that its pins face north, next to the error path and the access port.
A row of all three SRAMs (1,985.6 um) would not fit the 2:1 outline. The
west of the logic area holds the input registers and the window, the
middle the lane, slicer and update under the tap stores, and the east the
error path, the access port and the output registers. Every macro has a
halo of 10 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``tone_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - ``eq_*``, ``err_*``, ``acc_*``

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5
straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps that
are the partition's supply pins.

Top
~~~

The top stacks the four partitions north to south (``u_band0`` in the
north), all in R0, with channels of 30 um between them. A strip of the
top's own logic runs the full height on each side. The west strip holds
the tone distributor and west stations, and the east strip holds the
merge, the east stations, the packer, the access hub and, at its north
end, the AHB slave. Each band flows straight west to east through its
partition, and no bus crosses a partition.

With partitions of 1,970 x 985 um the stack is 4 x 985 + 3 x 30 = 4,030
um, and the core 4,060 um tall with the margins. An outline of 3:2, long
side north to south, is then about 2,710 um wide, which leaves a strip of
about 370 um on each side. The tone pins are centred on the west edge, the
``eq_`` and ``err_`` pins on the east edge, the AHB pins on the north edge
and the clocks, resets and scan pins on the south edge. The long runs are
vertical in the strips, up to about 1.7 mm to the outer bands, and the
access buses run from the hub to each band's east edge. The top routes
signals up to TopMetal1 and puts its power on TopMetal2, which joins the
partitions' TopMetal1 pins.

Pins
~~~~

The ports, pins, pin order and outlines of both levels are those of
release 1.1, so that release 2.0 takes its place in the chip without a
change to the chip's floorplan or routing. The floorplan places every
signal pin from a table of release 1.1 for each level, which was written
from that release's final layout, and the sign-off holds each level to a
DEF written from the same table.

Spare cells
~~~~~~~~~~~

Each level carries islands of spare cells, so that a later change can be
made in the metal layers alone. No logic cell lies farther than 200 um
(Manhattan) from a spare cell. The islands are sited after placement and
repair, before the clock tree. A greedy cover of bins of 10 um puts every
bin within 180 um of a site, which leaves 20 um for the cells that the
clock tree and later repairs add. In the partition the cover takes the
placed logic. In the top it takes the whole of both strips, because the
strips are mostly empty and the tree and the repairs there put buffers
up to 418 um from a cover of the placed logic alone. No island stands in
a channel.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Partition island
     - Top island
   * - inverter
     - ``sg13g2_inv_2``
     - 4
     - 2
   * - buffer
     - ``sg13g2_buf_2``
     - 2
     - 1
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 2
     - 1, 1
   * - AND2, OR2
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1, 1
     - 0, 0
   * - XOR2, MUX2
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1, 1
     - 1, 1
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1, 1
     - 1, 0
   * - scan flop with asynchronous reset
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 1
   * - tie-low, tie-high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - 2, 1

Every gate input and every flop's D input is on a tie-low cell and every
flop's reset on a tie-high cell, at most eight pins a tie cell, which is
the library's fanout limit. Spare gates and tie cells never switch, and
repair and the flow's load check pass them by because they are
dont_touch. Spare flops are clocked from the nearest gated branch of
``clk`` before the clock tree is built, so that the tree balances them
and the idle ratio does not move, and each is spliced into the scan chain
ahead of the nearest flop of ``clk``. They are left out of dont_touch,
which would stop the tree builder. A spare instance is named
``spare_<island>_<kind><n>`` at its level's top, for example
``spare_07_flop0``. The islands of each level, with their positions, are
listed in the integration notes.

A metal-only change of the top takes its logic from the patched source's
synthesis and binds it to free spares. The synthesized netlist is
compared with the routed one cone by cone, with ``scan_en`` and
``test_mode`` low, and every match of nets is proved. A changed endpoint
keeps its old cone. The new function is joined at the old net nearest
the endpoint that no partition pin feeds, where the old cone with that
net replaced by a function of the net and a few other signals gives the
new function for every input, so the band read path keeps its gates.
This is decided on an exhaustive truth table over the cone's sources, and
a cone of more than 22 sources is refused. A new register's D input is
built over old nets proved equal to nets of the synthesis and over the
new registers' outputs. The logic is mapped onto the top's spare kinds
alone. Where a kind runs short, a larger spare stands in with inputs
tied (an AOI21 with B1 low as a NAND2, for example), and an inverter is
dropped where the routed netlist has the complement net already.

Every pin of a bound spare must lie within 200 um of the routed net, load
pin, clock leaf or reset that it connects to. The nets between two bound
spares have no such bound, because no two of the top's islands near the
hub stand closer than 313 um and one island can't hold a change of ten
gates, and the binding keeps them as short as it can. A spare flop takes a new
register on the rising edge of ``clk`` with its reset, or without one
with ``RESET_B`` left on its tie-high, and keeps its place on the scan
chain. A patch of the partition's RTL, a latch, a register on the falling
edge, one with an asynchronous set or one read at ``Q_N`` is refused, and
so is a change that needs more spares of a kind within reach than are
free. The bound netlist is proved equal to the patched synthesis at every
endpoint before the router side takes the binding.

Power
-----

A rail may drop 3% from the chip's supply to any cell. The block takes
1.0% of that and leaves the rest to the chip's grid above its TopMetal2
straps. The specification's limits bound each level on its own, 2.0% for
the partition from its TopMetal1 pins and 1.0% for the top from its
TopMetal2 straps to the partition pins and its own cells. The drops of
the two levels add, so their sum must also stay within the block's 1.0%,
which the sign-off does not measure and the own check ``own-ir-share``
does.

Idle power is the standard-cell power with no tones arriving, in the idle
window of the sustained workload, and must be at most 15% of the
standard-cell power in its active window. In idle only the free-running
branches, the top's clock trunk and the AHB domain toggle. A report that
drains in the idle window clocks one band's store gate at a time, about
1,024 / 2^s cycles each, and is counted in the idle figure. The full
report (s = 0) is the heaviest case, and the sustained workload arms it.

Release 2.1: a metal-only change of the top
-------------------------------------------

Release 2.1 adds ``TOPSTATUS.ARMLOST``, bit 1 of 0x008. It is set by a
write of ``REPORT`` with bit 0 high that the report ignores because a
report is armed or draining, stays set until software writes 1 to it and
is cleared by ``rst_n``. The change is made in the metal layers alone, on
the routed top of release 2.0 and with its spare cells, so the
partitions, the ports, pins and outline and every placed cell stay those
of 2.0. It is written as a patch of the 2.0 source
(``eco/armlost.patch``), which changes the hub's RTL, adds the bench run
``test=armlost`` and extends the specification and the interface. The
patch is applied to a copy of the source in
``build/kowmung_feq_eco2/src``. The stage below belongs to release 2.1
and runs at commit 9be3730, whose source is that of 2.0. Release 2.1.1
carries the same flag in its source and lays the top out again
(*Release 2.1.1*, below).

Read path of bit 1
~~~~~~~~~~~~~~~~~~

In the 2.0 netlist, bit 1 of the hub's read data is formed by two complex
gates (an ``a221oi`` and an ``o21ai``) that the band read data from
``acc_ack`` also passes, and that path is the tightest share of the
top's access budget. A copy of the two gates on spare cells would put
gates and long wires on it, as one copied decode gate took the same path
over its budget in release 1.1. The new read term therefore joins the
top registers' own term for bit 1 (the ``a22oi`` that reads
``acc_addr``, ``report_draining`` and ``report_step[1]``, and its
inverter) ahead of the two gates, which keep their cells and wires.

Metal-only stage
~~~~~~~~~~~~~~~~

You run the change with ``make metal-change METAL_PATCH=eco/NAME.patch``
after the 2.0 top has been built in ``build/kowmung_feq``. The stage
takes these steps:

1. The start session compares the top's final DEF and GDS with the
   checksums of release 2.0, refuses any other base, checks that the
   routed database holds the same layout and writes its netlist.
2. The patched top is synthesized with the 2.0 script, and its netlist is
   compared with the routed netlist cone by cone. The changed endpoints
   are the inputs of the new register and the D input of the hub's read
   data bit 1.
3. For each changed endpoint, the binding step takes the net nearest the
   endpoint whose replacement by a new function gives the patched cone,
   preferring a net that no partition pin feeds. For read bit 1 this is
   the top registers' own term, so the band read path keeps its gates.
4. The new functions are mapped together onto the top's spare kinds
   alone: inverter, buffer, NAND2, NOR2, XOR2, MUX2, AOI21 and the scan
   flop with asynchronous reset. A spare with one input on a tie can
   stand for a smaller gate, for example an AOI21 for a NAND2 or a NOR2.
5. Each gate and flop is bound to a free spare within 200 um (Manhattan)
   of every routed load and driver that it connects to, and among those
   bindings the one with the least wire is kept. Where several routed
   nets carry the same signal, a spare takes one that no buffer of the
   smallest drive drives, then one off the partition pins, then the net
   ahead of any buffer. The binding is then applied to the routed netlist
   and must give the endpoints of the patched synthesis.
6. The stage moves each bound input off its island's tie net onto its
   net and puts each bound output on a new net. An input that the
   function leaves constant stays on its tie-low net or moves to the
   island's tie-high net, within the fanout limit of 8.
7. The bound flop takes its D input from its net, its clock from the
   nearest leaf of ``clk`` in the hub with fewer than 8 sinks, and its
   reset from the net of the nearest hub register on the same reset. Its scan input and output
   stay on the chain. The leaf buffer that loses its last sink is kept
   and marked dont_touch, because no cell may be removed.
8. Only the nets whose pins changed are routed again, with every other
   signal and clock net held as it is. A rerouted clock net must keep
   the non-default rule that it has.
9. Antennas on the new wires are cured by layer hops, with diode
   insertion off, since a diode would be a new cell. The stage fails on
   any violation that is left, and ``make`` then judges every net across
   a partition edge flat, partition metal included, and fails the change
   on any ratio over 90% of the limit, because the router reads a
   partition only through its abstract.
10. The changed paths are timed on extracted wires against the flow's
    margins, and every changed net must keep 5% of its slew and load
    limits, since the stage's extraction reads a little under the
    sign-off's. A setup or limit violation is mended by moving a bound gate
    to the nearest free spare of its kind and giving the first spare back
    to its island. A hold violation, or one that two rounds of moves do
    not clear, fails the stage.
11. The stage fails on any cell added, removed, resized or moved, fill
    and diodes included, and on any held net that was routed again. It
    writes the layout with a report of the moved pins and rerouted nets
    and a list of the spares taken, and ``make`` writes the GDS.

Refusals
~~~~~~~~

The change stops, and names the reason, when:

* the base's final DEF or GDS differs from the checksums of release 2.0,
  or the routed database does not hold that layout;
* the patch changes the partition's RTL, which ``make`` refuses before
  synthesis, because the top's spares can't change the partition;
* a new register can't be a spare flop: a latch, a flop with an
  asynchronous set, on the falling edge or on another clock than ``clk``,
  or one that uses a pin the spare flop lacks;
* a function needs a cell that the island mix lacks;
* no mapping finds as many free spares of each kind within 200 um as it
  needs of that kind;
* a port would need a new driver.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` signs the change off in two configurations after both
2.0 levels. ``kowmung_feq_eco2`` takes the change's synthesis, final DEF
and GDS, with the 2.0 partition as its macro. Its ``[frozen]`` table
holds the ports, pins, pin order, outline and base layers to the 2.0
top's final DEF, so every cell, fill and diode keeps its master and
place. Its goals allow no cell to be added, removed, resized or moved,
and record the number of nets routed again. The equivalence check must
fail on a planted wrong connection, in which the inputs of two bound
spare gates swap nets while their wires stay. ``feq_band_eco2`` judges
the routed 2.0 partition again around the patched RTL and bench, since
the partition's bench is the top's, and its GDS is that of 2.0. The own
checks then run on the runs of both configurations, and
``make own-masks`` lists the mask layers that differ from release 2.0.

Release 2.1.1
-------------

Release 2.1.1 carries ``TOPSTATUS.ARMLOST`` of release 2.1 in its source
and mends the AHB slave's view of the main reset. The slave's
synchronizers of the main domain's released-reset flag and of the hub's
acknowledge have no reset, so ``rst_n`` clears no ``hclk`` register and
the ``hclk`` logic sees a main reset only through ``hclk`` edges. Were
they cleared by ``rst_n``, their outputs could fall at any instant of the
``hclk`` cycle and reach the D inputs of the response and read-data flops
inside their setup window. A transfer waiting on the main domain when
``rst_n`` asserts therefore ends with ERROR, or with OKAY and the value
read before the reset if its acknowledge reaches the slave within three
``hclk`` periods after ``rst_n`` falls.

The partitions keep the layout of release 2.0. The top is laid out again
by the flow of 2.0, with the ports, pins, pin order and outline of
release 1.1. The sign-off's crossing entry of ``rst_n`` names the reset
control as its only destination, and ``make reset-crossing`` holds the
RTL of both products to the rule.
