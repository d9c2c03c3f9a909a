Kowmung-FEQ interface
=====================

This document gives every port and register of Kowmung-FEQ, and what you
see at them, including the cases where two requests meet on one address
or resource. The function behind them is given in *Kowmung-FEQ
specification*. All ``clk`` ports are sampled and driven on the rising
edge of ``clk``, and all AHB ports on the rising edge of ``hclk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``tone_valid``
     - in
     - 1
     - clk
     - west
     - a beat is on the tone bus
   * - ``tone_lead``
     - in
     - 1
     - clk
     - west
     - the beat is a leading beat
   * - ``tone_data``
     - in
     - 128
     - clk
     - west
     - four complex tones, lane b in bits 32b+31 to 32b, real part upper
   * - ``eq_valid``
     - out
     - 1
     - clk
     - east
     - an equalized beat is on ``eq_data``
   * - ``eq_first``
     - out
     - 1
     - clk
     - east
     - the beat holds tone 0 of each band
   * - ``eq_data``
     - out
     - 128
     - clk
     - east
     - four equalized tones Z, lanes as on ``tone_data``; holds its value while ``eq_valid`` is low
   * - ``err_valid``
     - out
     - 1
     - clk
     - east
     - an error word is offered
   * - ``err_ready``
     - in
     - 1
     - clk
     - east
     - the framer accepts the word
   * - ``err_last``
     - out
     - 1
     - clk
     - east
     - the word is the last of the report (band 3, tone 1,024 - 2^s at report step s)
   * - ``err_data``
     - out
     - 32
     - clk
     - east
     - error word, Er in bits 31 to 16 and Ei in bits 15 to 0
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``clk``
     - in
     - 1
     - 
     - south
     - main clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - 
     - south
     - main reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     - 
     - south
     - AHB clock, at most 50 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - 1 in scan modes; bypasses reset synchronizers, opens clock gates
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - 1 shifts the scan chains
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     - 
     - south
     - scan chains

Tone bus
~~~~~~~~

A symbol is a leading beat followed by 1,024 data beats, each with
``tone_valid`` high for one cycle and exactly T cycles apart (T = 8). The
leading beat of the next symbol may follow the last data beat after 5 T
cycles at the earliest. The bus has no backpressure. What a partition
does with beats that break these rules is given under *Protocol errors* in
the specification, and reported in its ``STATUS`` register. While the
main domain is in reset the tone bus is ignored.

Equalized-tone bus
~~~~~~~~~~~~~~~~~~

The equalized tones of a symbol come as 1,024 beats, T cycles apart, with
``eq_valid`` high for one cycle each. The beat of tone k comes exactly 25
cycles after the data beat of tone k was on ``tone_data``. ``eq_first``
is high with the beat of tone 0 and low otherwise. ``eq_data`` holds the
last beat while ``eq_valid`` is low, and is zero after reset.

Error stream
~~~~~~~~~~~~

The stream is valid and ready. A word is transferred in a cycle in which
``err_valid`` and ``err_ready`` are both high. Once ``err_valid`` is high,
it stays high and ``err_data`` and ``err_last`` stay unchanged until the
word is transferred. A report armed with ``REPORTSTEP.STEP`` = s is
4,096 / 2^s words: the errors of tones 0, 2^s, 2 x 2^s up to
1,024 - 2^s of band 0 first, then those of bands 1, 2 and 3 in the same
order, with ``err_last`` on the last word. With s = 0 (the reset value)
it is all 4,096 errors. ``err_ready`` may be held low for any time. ``err_valid`` is low
while the main domain is in reset and when no report is draining.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave follows AHB-Lite. A transfer starts in a cycle with ``hsel``,
``hready`` and ``htrans[1]`` high. Only word transfers (``hsize`` = 2,
``haddr[1:0]`` = 0) to the addresses of the register map are served.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - read of ``ID``
     - OKAY with no wait state, also while the main domain is in reset
   * - read or write of any other register, main domain running
     - OKAY after wait states, while the request crosses to ``clk`` and back (about 8 cycles of ``hclk``)
   * - any register but ``ID`` while the main domain is in reset
     - ERROR
   * - a transfer waiting on the main domain when its reset asserts
     - ERROR, or OKAY if its acknowledge reaches the AHB slave within three ``hclk`` periods after ``rst_n`` falls; an OKAY read carries the value read before the reset, and a write may or may not have reached the register, which the reset then clears
   * - an address outside the map, or a size other than a word
     - ERROR
   * - write of ``ID``
     - OKAY with no wait state, ignored, also while the main domain is in reset
   * - write of another read-only register or field
     - OKAY, ignored

ERROR takes two cycles, ``hresp`` high in both and ``hreadyout`` low in
the first. An ERROR that ends a transfer waiting on the main domain comes
after the wait states already spent. ``hreadyout`` is high while ``hresetn`` is low and while no
transfer is pending. ``hrdata`` carries the read data in the cycle in
which an OKAY read completes, and is zero in every other cycle.

A transfer into the main domain is a four-phase request and acknowledge
handshake between the clocks. The address, write data and direction are
held in registers without reset, and the main domain samples them once,
when the request arrives. An AHB reset in mid-transfer therefore
completes a write exactly once or not at all, and never writes another
value or address. The first transfer after ``hresetn`` rises is served
normally, including one in the first cycle.

Register map
------------

Addresses are byte offsets on ``haddr``. Every register is 32 bits; bits
that are not listed read as zero and ignore writes. All registers but
``ID`` are in the main domain and reset with ``rst_n``.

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
     - 0x4B464551
     - identification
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
     - bits 9 to 0 ``TONE``, bit 16 ``STORE`` (0 tone records, 1 error store)
   * - 0x40C + 0x100 b
     - ``CMD`` of band b
     - R/W
     - 0
     - write bits 1 to 0: 1 ``READ``, 2 ``WRITE``, 3 ``FILL``; reads bit 0 ``PENDING``
   * - 0x410 to 0x41C + 0x100 b
     - ``DATA0`` to ``DATA3`` of band b
     - R/W
     - 0
     - staging record: ``DATA0`` holds record bits 31 to 0, ``DATA3`` bits 127 to 96; for the error store ``DATA0`` holds the error word

Band b has ``ADAPT`` and ``LEAK`` for all its tones: ``ADAPT`` enables
the LMS update, and ``LEAK`` is the leak exponent (0 for no leak). They
are read at each tone's update, so a change during a symbol applies from
the next tone updated; the three taps of one record always see one
setting. ``LEAK`` is read with a record's first tap and ``ADAPT`` at its
write-back, so a tone updated while a ``CTRL`` write takes effect may take
the new value of one field and the old value of the other.

``REPORT.ARM`` reads 1 from the write that arms a report until all four
bands hold a complete report. ``DRAINING`` then reads 1 until the last
word has been transferred and every band has been released. Writing
``REPORT`` with bit 0 low does nothing, and bits 31 to 1 of a write are
ignored. ``REPORTSTEP`` takes a write only while ``ARM`` and ``DRAINING``
both read 0, and reads back the step that the next or current report
uses. ``TOPSTATUS.ALIGN`` is set when
the equalized beats of the four bands do not arrive in the same cycle; if
it is set and cleared in the same cycle, it stays set.
``TOPSTATUS.ARMLOST`` is set by a write of ``REPORT`` with bit 0 high
that is ignored because a report is armed or draining, and reads 1 from
the next read on. Writing ``TOPSTATUS`` with bit 1 high clears it, and a
write with bit 1 low leaves it. A write of ``REPORT`` with bit 0 low, an
arm write that is taken, and a write of ``TOPSTATUS`` bit 0 never set it.
The main reset clears it and the AHB reset alone does not. A set and a
clear both come from writes through the one register port, so they never
meet in one cycle.

Indirect SRAM access
~~~~~~~~~~~~~~~~~~~~

The SRAMs are reached through ``INDEX``, ``DATA0`` to ``DATA3`` and
``CMD`` of each band. Writing ``CMD`` starts a command on the store and
tone that ``INDEX`` selects, and ``PENDING`` reads 1 until it has
completed:

* ``READ`` copies the record (or error word) into ``DATA0`` to ``DATA3``
  (``DATA1`` to ``DATA3`` are cleared for the error store);
* ``WRITE`` copies ``DATA0`` to ``DATA3`` (or ``DATA0``) into the record
  (or error word);
* ``FILL`` writes ``DATA0`` to ``DATA3`` (or ``DATA0``) into every
  record (or error word) of the band, tone 0 to 1023.

``PENDING`` clears when a ``READ`` has loaded ``DATA0`` to ``DATA3``, or when
a ``WRITE`` or ``FILL`` has written its last word into the store. A write
of ``CMD`` with bits 1 to 0 at zero does nothing. The tap stores and the
error store are not reset. After power-up, fill or write every record
before the first symbol. A command takes a few cycles when the band is
idle, and a ``FILL`` about 1,030 cycles. During a symbol, a ``FILL`` that
catches up with the pipeline waits for each record's write-back, so it can
end only when the symbol ends.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a command on tone record k and the tone pipeline between the read of record k and its write-back (phase 1 of period k+4)
     - the command waits until the write-back is done, then is served; a completed ``WRITE`` or ``FILL`` is always kept, and a ``READ`` returns the record as written back
   * - a command on a tone record and the pipeline, otherwise
     - the command is served in a free cycle of the tap stores
   * - a command on the error store while the band holds a report (from ``err_full`` until the report has been sent)
     - the command waits until the band is released, so the stream carries the captured words; with ``err_ready`` held low, ``PENDING`` stays 1 meanwhile
   * - a command on the error store and the error writes of a report symbol
     - both are served; for the same tone the order is free, so a ``READ`` gives the old or the new error and a ``WRITE`` may be overwritten
   * - a write of ``INDEX``, ``DATA0`` to ``DATA3`` or ``CMD`` while ``PENDING`` is 1
     - ignored
   * - ``REPORT.ARM`` written while a report is armed or draining
     - ignored; ``TOPSTATUS.ARMLOST`` is set
   * - ``REPORTSTEP`` written while a report is armed or draining, from the write that arms it until every band has been released after the last word
     - ignored; the report keeps the step it was armed with, and ``REPORTSTEP`` reads the old value
   * - a main reset while a command is pending
     - the command is lost; the stores keep their contents; the words that it has already written keep their new values
   * - a main reset during a report
     - the report is dropped; ``err_valid`` falls at once, and ``REPORTSTEP`` returns to 0
   * - an AHB reset during a report
     - the report goes on to its last word at its step; ``REPORTSTEP`` keeps its value

Partition ports
---------------

``feq_band`` has these ports. The top's units drive and take all of them
from flops, and each output of the partition comes from a flop.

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
     - the next band's lane (zero for band 3); taken with data beat 0 as the upper neighbour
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
     - write data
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
     - 1, 10
     - east
     - read of one error word, one request in any cycle
   * - ``err_rvalid``, ``err_rdata``
     - out
     - 1, 32
     - east
     - read data, exactly 3 cycles after ``err_req``; ``err_rdata`` is valid only with ``err_rvalid``

The top sends at most one ``acc_req`` to a band until its ``acc_ack``,
and the next in the cycle after the acknowledge at the earliest.
Report reads are never refused, and they take the error store ahead of
commands. The top reads a band only while it is full; a read during a
capture symbol would take the store from that cycle's error write.
``err_arm`` while the band's report state is not idle is ignored, and so
is ``err_release`` while it is not full. An ``err_arm`` up to the cycle
before a leading beat is on ``tone_lead`` arms the report for that symbol;
one in the leading beat's cycle or later arms it for the next.
``err_full`` rises when the write of E(1023) is issued. The top releases
the four bands together after the last word of the report, so a band whose
words have all been read stays full until then.
