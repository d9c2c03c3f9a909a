Kowmung-FEQ-35b interface
=========================

This document gives every port and register of Kowmung-FEQ-35b and what you
see at them, including the cases where two requests meet on one address or
resource. The function behind them is given in *Kowmung-FEQ-35b plan*.
Where a rule is that of 17a, this document cites *Kowmung-FEQ interface*
for it. All ``clk`` ports are sampled and driven on the rising edge of
``clk``, and all AHB ports on the rising edge of ``hclk``.

Top ports
---------

The ports of ``kowmung_feq_35b`` are exactly those of ``kowmung_feq`` in
*Top ports* of *Kowmung-FEQ interface*: the same names, widths,
directions, clocks and edges, ``scan_in[8:0]`` and ``scan_out[8:0]``
included. Two meanings change with the tones of a band:

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning in the derivative
   * - ``eq_first``
     - the beat holds tone 0 of each band, tones 0, 2048, 4096 and 6144
   * - ``err_last``
     - the word is the last of the report, the error of band 3, tone 2,048 - 2^s at report step s

Tone bus
~~~~~~~~

A symbol is a leading beat followed by 2,048 data beats, each with
``tone_valid`` high for one cycle and exactly T = 8 cycles apart. Data beat
n carries tone 2048b+n in lane b (bits 32b+31 to 32b, real part in the
upper 16 bits), and lane b of the leading beat carries tone 2048b-1. The
leading beat of the next symbol may follow the last data beat after
5 T = 40 cycles at the earliest. The bus has no backpressure. What a
partition does with beats that break these rules is given under *Protocol
errors* in the plan, and reported in its ``STATUS`` register. While the
main domain is in reset the tone bus is ignored.

Equalized-tone bus
~~~~~~~~~~~~~~~~~~

The equalized tones of a symbol come as 2,048 beats, T cycles apart, with
``eq_valid`` high for one cycle each. The beat of tone k comes exactly 25
cycles after the data beat of tone k was on ``tone_data``, in every band.
``eq_first`` is high with the beat of tone 0 and low otherwise. ``eq_data``
holds the last beat while ``eq_valid`` is low, and is zero after reset.
From the first beat of a symbol to T cycles after its last is
16,384 cycles.

Error stream
~~~~~~~~~~~~

The stream is valid and ready, as in 17a. A word is transferred in a cycle
in which ``err_valid`` and ``err_ready`` are both high. Once ``err_valid``
is high, it stays high and ``err_data`` and ``err_last`` stay unchanged
until the word is transferred. ``err_data`` holds Er in bits 31 to 16 and
Ei in bits 15 to 0.

A report armed with ``REPORTSTEP.STEP`` = s is 8,192 / 2^s words: the
errors of tones 0, 2^s, 2 x 2^s up to 2,048 - 2^s of band 0 first, then
those of bands 1, 2 and 3 in the same order, with ``err_last`` on the last
word. With s = 0 (the reset value) it is all 8,192 errors of the captured
symbol.

.. list-table::
   :header-rows: 1

   * - ``STEP``
     - Words
     - Tones of each band
     - Last word
   * - 0
     - 8,192
     - 0, 1, 2 ... 2047
     - band 3, tone 2047
   * - 1
     - 4,096
     - 0, 2, 4 ... 2046
     - band 3, tone 2046
   * - 2
     - 2,048
     - 0, 4, 8 ... 2044
     - band 3, tone 2044
   * - 3
     - 1,024
     - 0, 8, 16 ... 2040
     - band 3, tone 2040

``err_ready`` may be held low for any time. ``err_valid`` is low while the
main domain is in reset and when no report is draining. A full report takes
at least about 8,200 cycles, and about 10,900 cycles at 75% ``err_ready``,
against about 8,600 cycles from the last equalized beat of a symbol to the
next leading beat, so it can still be draining when the next symbol
arrives. The stream carries the errors of the captured symbol alone in that
case too, and the next symbol is not captured (*Report into the next
symbol* in the plan).

AHB-Lite slave
~~~~~~~~~~~~~~

The slave follows *AHB-Lite slave* of *Kowmung-FEQ interface* in every
rule: word transfers only, the responses and their wait states, ERROR in
two cycles, ``ID`` answered with no wait state also while the main domain
is in reset, and the four-phase crossing to ``clk``. Only the value of
``ID`` differs.

Register map
------------

Addresses are byte offsets on ``haddr``. Every register is 32 bits; bits
that are not listed read as zero and ignore writes. All registers but
``ID`` are in the main domain and reset with ``rst_n``. Band b (0 to 3) has
its registers at 0x400 + 0x100 b.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x4B463500
     - bits 31 to 16 0x4B46; bits 15 to 8 ``PRODUCT`` = 0x35; bits 3 to 0 ``REVISION`` = 0
   * - 0x004
     - ``REPORT``
     - R/W
     - 0
     - bit 0 ``ARM`` (write 1 to arm; reads 1 while armed), bit 1 ``DRAINING`` (R)
   * - 0x008
     - ``TOPSTATUS``
     - R/W1C
     - 0
     - bit 0 ``ALIGN``: the four bands' equalized beats were not in the same cycle; bit 1 ``ARMLOST``: a write of ``REPORT.ARM`` was ignored
   * - 0x00C
     - ``REPORTSTEP``
     - R/W
     - 0
     - bits 1 to 0 ``STEP``: a report carries the error of every 2^STEP-th tone of each band
   * - 0x400 + 0x100 b
     - ``CTRL`` of band b
     - R/W
     - 0
     - bit 0 ``ADAPT``, bits 7 to 4 ``LEAK``
   * - 0x404 + 0x100 b
     - ``STATUS`` of band b
     - R/W1C, R
     - 0
     - bit 0 ``MISSING``, bit 1 ``STRAY``, bit 2 ``LEAD`` (sticky, write 1 to clear; a bit set and cleared in the same cycle stays set); bit 8 ``BUSY`` (a symbol is in progress); bits 10 to 9 report state (0 idle, 1 armed, 2 capturing, 3 full)
   * - 0x408 + 0x100 b
     - ``INDEX`` of band b
     - R/W
     - 0
     - bits 10 to 0 ``TONE``, bit 16 ``STORE`` (0 tone records, 1 error store)
   * - 0x40C + 0x100 b
     - ``CMD`` of band b
     - R/W
     - 0
     - write bits 1 to 0: 1 ``READ``, 2 ``WRITE``, 3 ``FILL``; reads bit 0 ``PENDING``
   * - 0x410 to 0x41C + 0x100 b
     - ``DATA0`` to ``DATA3`` of band b
     - R/W
     - 0
     - staging record: ``DATA0`` holds record bits 31 to 0, ``DATA3`` bits 127 to 96; for the error store ``DATA0`` holds the error word of tone ``TONE``

A write reads back under the mask 0x000000F1 in ``CTRL``, 0x000107FF in
``INDEX`` and 0x00000003 in ``REPORTSTEP``, and whole in ``DATA0`` to
``DATA3``. ``STATUS`` reads under 0x00000707 and ``TOPSTATUS`` under
0x00000003. ``ID`` is a constant in the ``hclk`` domain. Its bits 3 to 0
come from tie cells that a later revision can change in metal alone, so
software should compare ``ID`` bits 31 to 8 to tell the product and read
``REVISION`` apart.

``CTRL``, ``STATUS``, ``REPORT``, ``REPORTSTEP`` and ``TOPSTATUS.ALIGN``
behave as in *Register map* of *Kowmung-FEQ interface*. ``REPORT.ARM``
reads 1 from the write that arms a report until all four bands hold a
complete report, and ``DRAINING`` then reads 1 until the last word has been
transferred and every band has been released.

``TOPSTATUS.ARMLOST`` is set by a write of ``REPORT`` with bit 0 high that
is ignored because a report is armed or draining, and reads 1 from the next
read on. Writing ``TOPSTATUS`` with bit 1 high clears it, and a write with
bit 1 low leaves it. A write of ``REPORT`` with bit 0 low, an arm write
that is taken, and a write of ``TOPSTATUS`` bit 0 never set it. The main
reset clears it and the AHB reset alone does not. A set and a clear both
come from writes through the one register port, so they never meet in one
cycle.

Indirect SRAM access
~~~~~~~~~~~~~~~~~~~~

The SRAMs are reached through ``INDEX``, ``DATA0`` to ``DATA3`` and ``CMD``
of each band. Writing ``CMD`` starts a command on the store and tone that
``INDEX`` selects, and ``PENDING`` reads 1 until it has completed:

* ``READ`` copies the record of tone ``TONE`` (or its error word) into
  ``DATA0`` to ``DATA3`` (``DATA1`` to ``DATA3`` are cleared for the error
  store);
* ``WRITE`` copies ``DATA0`` to ``DATA3`` (or ``DATA0``) into the record
  (or the error word) of tone ``TONE``;
* ``FILL`` writes ``DATA0`` to ``DATA3`` (or ``DATA0``) into every record
  (or error word) of the band, tone 0 to 2047.

The error store holds the error words of tones 2j and 2j+1 in one memory
word, but a command always reads or writes the error word of one tone. A
``WRITE`` of tone k leaves the error word of its partner tone (k with bit 0
flipped) as it was.

``PENDING`` clears when a ``READ`` has loaded ``DATA0`` to ``DATA3``, or
when a ``WRITE`` or ``FILL`` has written its last word into the store. A
write of ``CMD`` with bits 1 to 0 at zero does nothing. The tap stores and
the error store are not reset. After power-up, fill or write every record
before the first symbol. A command takes a few cycles when the band is
idle, and a ``FILL`` about 2,060 cycles. During a symbol, a ``FILL`` that
catches up with the pipeline waits for each record's write-back, so it can
end only when the symbol ends.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a command on tone record k and the tone pipeline between the read of record k (phase 7 of period k-1) and its write-back (phase 1 of period k+4)
     - the command waits until the write-back is done, then is served; a completed ``WRITE`` or ``FILL`` is always kept, and a ``READ`` returns the record as written back
   * - a command on a tone record and the pipeline, otherwise
     - the command is served in a free cycle of the tap stores
   * - a command on the error store while the band holds a report (from ``err_full`` until the report has been sent)
     - the command waits until the band is released, so the stream carries the captured words; with ``err_ready`` held low, ``PENDING`` stays 1 meanwhile
   * - a command on the error store and the error writes of a report symbol
     - both are served; for the same tone the order is free, so a ``READ`` gives the old or the new error and a ``WRITE`` may be overwritten
   * - a ``WRITE`` on the error store of tone k and the error write of its partner tone in the same memory word
     - both are kept, since each writes only its own half
   * - a write of ``INDEX``, ``DATA0`` to ``DATA3`` or ``CMD`` while ``PENDING`` is 1
     - ignored
   * - ``REPORT.ARM`` written while a report is armed or draining
     - ignored; ``TOPSTATUS.ARMLOST`` is set
   * - ``REPORTSTEP`` written while a report is armed or draining, from the write that arms it until every band has been released after the last word
     - ignored; the report keeps the step it was armed with, and ``REPORTSTEP`` reads the old value
   * - a report still draining when the next symbol arrives
     - the symbol is equalized and adapted as any other, with no wait on either side; its errors are not captured, and the stream carries the errors of the captured symbol alone
   * - ``REPORT.ARM`` taken after a report has ended, while a symbol is in progress
     - the symbol in progress is not captured; the report captures the next symbol whose leading beat the bands accept
   * - a main reset while a command is pending
     - the command is lost; the stores keep their contents; the words that it has already written keep their new values
   * - a main reset during a report
     - the report is dropped; ``err_valid`` falls at once, ``REPORTSTEP`` returns to 0 and ``ARMLOST`` clears
   * - an AHB reset during a report
     - the report goes on to its last word at its step; ``REPORTSTEP`` and ``ARMLOST`` keep their values

Partition ports
---------------

``feq_band_35b`` has the ports of ``feq_band`` in *Partition ports* of
*Kowmung-FEQ interface*, with ``err_addr`` one bit wider. The top's units
drive and take all of them from flops, and each output of the partition
comes from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - west
     - clock, main reset from the top, modes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - west
     - scan chains
   * - ``tone_valid``, ``tone_lead``
     - in
     - 1
     - west
     - the band's view of the tone bus, from its west station
   * - ``tone_data``
     - in
     - 32
     - west
     - the band's lane
   * - ``tone_upper``
     - in
     - 32
     - west
     - the next band's lane (zero for band 3); taken with data beat 0 as the upper neighbour X(2048)
   * - ``eq_valid``, ``eq_first``
     - out
     - 1
     - east
     - equalized beat, tone 0
   * - ``eq_data``
     - out
     - 32
     - east
     - equalized tone Z(k), held while ``eq_valid`` is low
   * - ``acc_req``, ``acc_write``
     - in
     - 1
     - east
     - register request, one cycle; write or read
   * - ``acc_addr``
     - in
     - 3
     - east
     - register: 0 ``CTRL``, 1 ``STATUS``, 2 ``INDEX``, 3 ``CMD``, 4 to 7 ``DATA0`` to ``DATA3``
   * - ``acc_wdata``
     - in
     - 32
     - east
     - write data, ``INDEX.TONE`` in bits 10 to 0
   * - ``acc_ack``, ``acc_rdata``
     - out
     - 1, 32
     - east
     - acknowledge, exactly 3 cycles after ``acc_req``, with the read data (zero for a write and in every cycle without an acknowledge)
   * - ``err_arm``, ``err_release``
     - in
     - 1
     - east
     - one-cycle pulses: capture the next symbol; the report has been sent
   * - ``err_full``
     - out
     - 1
     - east
     - the error store holds a complete report that has not been released
   * - ``err_req``, ``err_addr``
     - in
     - 1, 11
     - east
     - read of the error word of tone ``err_addr``, one request in any cycle
   * - ``err_rvalid``, ``err_rdata``
     - out
     - 1, 32
     - east
     - read data, exactly 3 cycles after ``err_req``; ``err_rdata`` is valid only with ``err_rvalid``

The two-cycle read of the tap stores does not reach these ports. A register
request reads the band's registers, not an SRAM, so ``acc_ack`` stays
exactly 3 cycles after ``acc_req``. A report read goes to the error store,
which keeps its one-cycle capture, so ``err_rvalid`` stays exactly
3 cycles after ``err_req`` as in 17a.

The top sends at most one ``acc_req`` to a band until its ``acc_ack``,
and the next in the cycle after the acknowledge at the earliest.
Report reads are never refused, and they take the error store ahead of
commands. The top reads a band only while it is full; a read during a
capture symbol would take the store from that cycle's error write.
``err_arm`` while the band's report state is not idle is ignored, and so is
``err_release`` while it is not full. An ``err_arm`` up to the cycle before
a leading beat is on ``tone_lead`` arms the report for that symbol; one in
the leading beat's cycle or later arms it for the next.
``err_full`` rises when the write of E(2047) is issued. The top releases
the four bands together after the last word of the report, so a band whose
words have all been read stays full until then.
