Kowmung-FEQ integration
=======================

Kowmung-FEQ reaches the chip as one hard block, ``kowmung_feq``, a
rectangle of 2,754.72 x 4,116.42 um in IHP SG13G2. It holds the four
``feq_band`` partitions, stacked north to south, and the top's own logic
in a strip along each long side. The block routes its signals on Metal1
to TopMetal1 and takes its supply on TopMetal2 straps, so you place it,
feed its straps, clock it, drive its ports within their budgets and route
nothing across it.

The current release is 2.1.1, and it takes the place of release 2.1 in
the chip. It holds the four partitions of release 2.0, whose final DEF
and GDS it keeps, around a top laid out again from the source. That
source carries ``TOPSTATUS.ARMLOST`` (bit 1 of ``TOPSTATUS``), which
release 2.1 added to the 2.0 top in its metal layers alone, and a mend of
the AHB-Lite slave. The slave's two ``hclk`` synchronizers, of the main
domain's released-reset flag and of the hub's acknowledge, have no reset,
so the ``hclk`` logic sees a main reset only through ``hclk`` edges. For
the chip, these things changed since release 2.1:

* The top's GDS, abstract, timing models, parasitics and netlist are new,
  and so are the top's figures below, its clock insertion delays and mean
  clock arrivals among them.
* The AHB-Lite slave answers a transfer that a main reset cuts as
  *Release 2.1.1 for the chip* describes, below.
* The top's spare islands are those of the new layout (*Spare cells*).

The ports, pins, pin order and outline are still those of release 1.1,
which the sign-off's ``frozen`` check holds. The register map, the error
stream, the clocks, resets and modes and the block's own constraints are
those of release 2.1.

The top's figures below come from run ``make-signoff-12``, a
``make signoff`` from a clean checkout of commit 9152eb1. It built both
levels, found the partition's final DEF and GDS equal to the checksums of
release 2.0, signed both levels off, ran the own checks, and wrote and
read back the views that ``make handoff`` builds from those layouts, so
the sign-off, the own checks and the views all describe the same layouts.
The partition's own figures are those of release 2.0 from run
``make-signoff-5``, a ``make signoff`` from a clean checkout of release
2.0, because its layout is the same. Each figure is named with its run.
The function, registers and protocols are given in *Kowmung-FEQ
interface* and *Kowmung-FEQ specification*.

Views
-----

``make handoff`` writes the views of each level of release 2.1.1 into
``build/handoff/LEVEL/``, and ``make check-handoff`` reads them back.
Those of ``kowmung_feq`` are the block. Those of ``feq_band`` are included
so that you can time the block flat.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kowmung_feq.gds``
     - the layout, with the partitions' layouts merged
   * - ``kowmung_feq.lef``
     - the abstract: pins with their layers and antenna figures, obstructions by layer, supply pins on TopMetal2
   * - ``kowmung_feq.v``
     - the netlist of the top with the module ``feq_band``, which links from the kit's cells and memories alone
   * - ``kowmung_feq_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs' view at -55 C), each written with one corner loaded
   * - ``kowmung_feq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the top's parasitics at each corner; the partitions' are in ``feq_band_CORNER.spef``, one file for all four instances
   * - ``kowmung_feq_func_CORNER.sdc``, ``kowmung_feq_shift_CORNER.sdc``
     - the constraints of each mode at each corner, with the port delays and the bound of ``rst_n`` as numbers against the clock pins
   * - ``SHA256SUMS``
     - the checksums of the files above, for ``sha256sum -c``

To time the block flat, read ``kowmung_feq.v``, link ``kowmung_feq``,
read ``feq_band_CORNER.spef`` with ``read_spef -path`` once for each of
``u_band0`` to ``u_band3``, and then ``kowmung_feq_CORNER.spef``.

The parasitics are one extraction with the kit's rules, which hold a
single nominal model. Capacitance is scaled by 1.12 at slow and 0.88 at
fast, as the sign-off's parasitics are, and resistance is nominal.

The timing models hold the block's 5% derates in their setup and hold
checks, and none in their delay arcs. Time them with your own derates
applied, which then reach the clock-to-output and clock tree arcs only.
Timed so, with the constraints of either mode, the model of the top gives
every port but ``rst_n`` the slack of flat timing within 20 ps at every
corner (``make-signoff-12``), and ``make check-handoff`` holds that to 25 ps.
For ``rst_n`` the check holds the model to flat timing under the block's
own bound. The model may give less slack than flat timing, but at most
25 ps more (see *Port budgets*).

Outline and pins
----------------

The outline and the pins have not changed since release 1.1. The
sign-off's ``frozen`` check held the final layouts of ``make-signoff-12``
to the pin tables of 1.1, and the figures below are read from those
layouts and their abstract.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die, origin at the south-west corner
     - 2,754.72 x 4,116.42 um
   * - core
     - 2,714.40 x 4,071.06 um, 20.16 um inside the west and east edges and 22.68 um inside the south and north edges
   * - partitions
     - four of 1,955.52 x 990.36 um, all in R0, ``u_band0`` in the north, with channels of 26.5 um
   * - signal pins
     - 405, every one on the die's edge; 0.72 x 0.20 um on Metal3 on the west and east edges, 0.20 x 0.72 um on Metal2 on the south and north edges

Pin positions are the pins' centres, counted along the edge from the
south-west corner in um, as the abstract of ``make-signoff-12`` gives them.
Every pin's exact shape is in the abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - From (um)
     - To (um)
   * - west
     - Metal3
     - ``tone_valid``, ``tone_lead``, ``tone_data[127:0]``
     - 1,372.1
     - 2,743.9
   * - east
     - Metal3
     - ``eq_valid``, ``eq_first``, ``eq_data[127:0]``
     - 277.6
     - 3,380.6
   * - east
     - Metal3
     - ``err_valid``, ``err_ready``, ``err_last``, ``err_data[31:0]``
     - 2,105.5
     - 2,400.3
   * - north
     - Metal2
     - ``hsel``, ``haddr``, ``htrans[1]``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - 2,352.5
     - 2,433.1
   * - north
     - Metal2
     - ``htrans[0]``, which the block does not read
     - 2.4
     - 2.4
   * - south
     - Metal2
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - 2.4
     - 544.8
   * - south
     - Metal2
     - ``test_mode``, ``rst_n``, ``scan_en``, ``clk``
     - 1,160.2
     - 1,850.4
   * - south
     - Metal2
     - ``hclk``, ``hresetn``
     - 2,389.0
     - 2,391.8

The ``eq_data`` lanes lie beside their bands, so lane 3 (bits 127 to 96)
is the southernmost group of that edge and lane 0 the northernmost.

Every signal pin but ``htrans[0]`` carries antenna figures in the
abstract: ``ANTENNAGATEAREA`` on inputs, ``ANTENNADIFFAREA`` on outputs,
and, on most pins, the partial metal areas of the block's own wire to
the pin. Your router must hold the chip's nets to the kit's antenna rules
with them. The block holds 570 antenna diodes (``make-signoff-12``).
Each partition holds 122 of them, one behind each of its inputs. The top
holds 80 beside the 20 outputs of each partition whose driver the top's
checks can't judge through the partition's abstract, and the router's
repair placed the other 2. The own check ``own-antenna`` judges every net
across a partition edge on the wiring of both levels. Its worst ratio is
159.28 of 200 (``make-signoff-12``), inside the 90% of the limit that is
kept for a later change of the metal.

The ports, pins, pin order and outline of both levels are frozen at
release 1.1, so that a later release drops into the chip in its place and
a later partition into the top. Each level's pin table
(``flow/LEVEL/release_1.1_pins.txt``) is generated from the final DEF of
release 1.1, whose SHA-256 it gives in its first lines, and holds the die,
the core as the rows span it, the macros and every pin shape in DEF
units. ``make signoff`` writes a start DEF from the table into
``build/LEVEL/release_1.1_pins.def``, and the sign-off's ``frozen`` check
compares the final layout with it. The macros are written only because
that check needs a cell in the start, and their places are not compared.
Never edit a table by hand. To renew one, run
``make pin-table-LEVEL RELEASE_DEF=FILE`` on the released final DEF and
commit the table, which the script refuses to write from a DEF whose pins
or rows it can't carry in full. ``make test-pin-table`` shows that both
tables pass through their start DEFs unchanged and that a broken table or
DEF is refused. A freeze at a later release needs new tables, named after
it, and a new ``start`` in both sign-off configurations.

Blockages and halo
------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the block
   * - Metal1 to TopMetal1
     - blocked over the whole die
   * - TopMetal2
     - blocked except 136 lanes across the whole die, one at each supply strap

You may route no signal over the block. On TopMetal2 the lanes are open
for your grid alone (see *Power*). Keep a halo of 10 um around the block,
as the top keeps around each partition, whose pins are drawn the same
way. With that halo the top's GDS passed the kit's DRC deck with no
marker, each partition taken as a black box (``make-signoff-12``).

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal, and its
supply pins are its TopMetal2 straps (the abstract of ``make-signoff-12``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - direction
     - west to east, from x = 20.16 to 2,734.56 um
   * - width
     - 3.0 um
   * - pitch
     - 60.0 um for each net, ``VSS`` and ``VDD`` alternating 30.0 um apart
   * - ``VSS`` straps
     - 68, lower edges at y = 41.18 + 60 n um (n = 0 to 67)
   * - ``VDD`` straps
     - 68, lower edges at y = 71.18 + 60 n um (n = 0 to 67)

Your grid must join every strap on TopMetal2. Run your own TopMetal2
straps of the same width in the lanes across the block, or bring each
lane in from the west or the east edge to the strap's end. TopMetal1 and
the layers below are the block's own, so your TopMetal1 straps must stop
at the halo.

The static drop is held to 3% per rail from the chip's supply to every
cell. Of that, the block may take 1.0%, from its TopMetal2 straps to every
cell of the top and of the partitions, and the rest is the chip's, up to
the straps. The sign-off measured the drop with every strap fed as an
ideal source, so the figures show the block's own grid.

.. list-table::
   :header-rows: 1

   * - Part
     - VDD drop
     - VSS drop
     - Run
   * - the top, from its straps to the partitions' pins and its own cells
     - 0.056% (0.674 mV)
     - 0.054% (0.651 mV)
     - ``make-signoff-12``
   * - a partition, from its TopMetal1 pins to its cells
     - 0.043% (0.511 mV)
     - 0.032% (0.387 mV)
     - ``make-signoff-5``
   * - the block, the sum of the two
     - 0.099%
     - 0.087%
     -

The block therefore takes about 0.10% of the 1.0% given to it. The own
check ``own-ir-share`` holds that share in every ``make signoff``. It
adds the worse rail of each level, which is VDD at both, and gave 0.099%
(``make-signoff-12``). Within the block the specification's limits bound
the top to 1.0% and each partition to 2.0%, each from its own pins, and
both parts lie far below them. The block drew 35.88 mW at the typical
corner in the sustained workload, of which 31.28 mW in the partitions
(``make-signoff-12``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Registers reached
   * - ``clk``
     - south edge, 1,850.4 um
     - 10 ns
     - 40 ns
     - every register but those of the AHB-Lite slave, the partitions' included
   * - ``hclk``
     - south edge, 2,389.0 um
     - 20 ns
     - 40 ns
     - the AHB-Lite slave in the north of the east strip

The two clocks are asynchronous. Every crossing passes a two-stage
synchronizer or is held until a synchronized handshake samples it, and
the constraints bound it with a maximum delay of 10 ns.

The insertion delay runs from the clock pin to the block's registers,
with no driver ahead of the pin. It is read from the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of the timing models for a rising edge
at an ideal input slew (``make-signoff-12``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, earliest to latest (ns)
     - Fast, earliest to latest (ns)
   * - ``clk``
     - 2.31 to 2.86
     - 0.95 to 1.15
   * - ``hclk``
     - 1.01 to 1.02
     - 0.40 to 0.41

Every port budget counts from the block's mean clock arrival at its
registers, not from its clock pin. With an ``sg13g2_buf_2`` ahead of the
pin, the sign-off measured that mean at 2.80 ns for ``clk`` and 1.11 ns
for ``hclk`` at slow, and at 1.17 ns and 0.49 ns at fast
(``make-signoff-12``). Your tree must treat each clock pin of the block as
a sink that deep, less the delay of your own last buffer, so that the
chip's flops at the block's ports are clocked when the block's registers
are. The budgets below then hold as shares of the cycle. A flop of the
chip that takes ``eq_*`` and is clocked later than that eats into the
thin hold margin of those outputs at fast, given under *What is estimated
or unchecked*.

Port budgets
------------

A budget is the part of the cycle that belongs to the chip. An input
budget is the latest arrival at the pin after the block's mean clock
arrival, and an output budget is the time that the chip needs after the
pin before its own register's edge. Every minimum is 0.0 ns, so an input
must not change before the mean arrival, and the chip's hold requirement
on an output must be 0.0 ns or less. The budgets are the sign-off's
limits at the top's pins, met at every corner and in both modes
(``make-signoff-12``). Each port is driven by an ``sg13g2_buf_2`` and
loaded with 20 fF in the block's timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - In (ns)
     - Out (ns)
   * - ``tone_valid``, ``tone_lead``, ``tone_data``
     - ``clk``
     - 4.5
     -
   * - ``eq_valid``, ``eq_first``, ``eq_data``
     - ``clk``
     -
     - 5.0
   * - ``err_ready``; ``err_valid``, ``err_last``, ``err_data``
     - ``clk``
     - 4.0
     - 4.0
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hresetn``; ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 9.0
     - 9.0
   * - ``scan_in[7:0]``; ``scan_out[7:0]``
     - ``clk``
     - 5.0
     - 5.0
   * - ``scan_in[8]``; ``scan_out[8]``
     - ``hclk``
     - 5.0
     - 5.0
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - 0.0
     -
   * - ``rst_n``
     - ``clk``
     - 0.0, bounded by 10 ns
     -

``test_mode`` and ``scan_en`` must settle before the first clock of each
mode and then stay constant. ``rst_n`` is asynchronous, so its path to
every register is bounded by a maximum delay of 10 ns that ignores clock
latency, and it has no hold check.

A timing model holds its checks against the clock pin and can't carry a
bound that ignores latency. The delivered constraints therefore bound
``rst_n`` to each clock, counted from the clock pin, by 10 ns less the
latest early clock arrival at the registers that ``rst_n`` reaches in
that mode, a partition's registers counted with its insertion delay.
These bounds are never looser than 10 ns at any register, and tighter by
the clock uncertainty of 0.3 ns and the spread of arrival
(``make-signoff-12``). In ``func``, ``rst_n`` reaches no register of
``hclk``, so that mode bounds it to ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``func``
     - ``clk``
     - 7.5276
     - 8.4701
     - 9.0032
   * - ``shift``
     - ``clk``
     - 7.1490
     - 8.2482
     - 8.8246
   * - ``shift``
     - ``hclk``
     - 8.9488
     - 9.3547
     - 9.5821

Timed with them, the top's model reads ``rst_n`` 0.26 to 0.51 ns
pessimistic against flat timing under the 10 ns bound, in both modes and
the most at slow (``make-signoff-12``). The model holds no case analysis,
so in ``func`` it also keeps the paths through the synchronizers' test
bypass, which only ``shift`` uses.

The constraint files give the same budgets as numbers against the clock
pin. An input's maximum adds the latest arrival of the clock at the
block's reference register, and its minimum the earliest. An output's
maximum subtracts the earliest arrival, and its minimum the latest. These
arrivals count the ``sg13g2_buf_2`` ahead of the pin, and they are the
same in both modes (``make-signoff-12``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, latest and earliest (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - 2.962, 2.680
     - 1.816, 1.643
     - 1.184, 1.072
   * - ``hclk``
     - 1.171, 1.059
     - 0.721, 0.653
     - 0.468, 0.424

For example, ``tone_data`` must arrive between 2.680 and 7.462 ns after
the ``clk`` edge at the block's pin at slow.

Resets
------

Both resets are active low and assert asynchronously. Neither clears the
tap stores or the error stores, so after power-up you must fill or write
every tone record of every band before the first symbol (``FILL`` of
*Indirect SRAM access* in *Kowmung-FEQ interface*).

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
     - Minimum length
     - First access after release
   * - ``rst_n``
     - clears the main domain: the partitions, the datapath, every register but ``ID``, and the report, which is dropped; a pending command is lost, the stores keep their contents, and the words that it has already written keep their new values
     - 8 cycles of ``clk`` and 3 of ``hclk``, with both clocks running
     - Counted in rising edges of ``clk`` from the first after ``rst_n`` rises, which the synchronizer may miss, the partitions leave reset after the 6th and the top's logic after the 7th; a beat up to the 7th edge is ignored, and one from the 9th on is taken. The AHB slave answers a main-domain register with ERROR until it sees the main domain running, 2 cycles of ``hclk`` later, and ``ID`` answers at any time.
   * - ``hresetn``
     - clears the AHB slave alone; the main domain runs on, and a write that the reset cuts completes exactly once or not at all
     - 4 cycles of ``hclk``, with ``clk`` running
     - any transfer after ``hresetn`` rises, including one in the first cycle

You must release ``hresetn`` on an ``hclk`` edge. The release counts of
``rst_n`` follow from its synchronizers. The top has two stages of
``clk`` and five further stages, each partition two stages and two more,
and the top's released-reset flag passes two stages of ``hclk``. The
bench's reset runs (``test=reset_main``, ``test=reset_read``,
``test=reset_ahb`` and ``test=reset_both``) exercise both resets in the
sign-off's bench check (``make-signoff-12``). ``test_mode`` bypasses
every reset synchronizer, so that scan drives every reset pin straight
from ``rst_n``.

Test
----

Scan is full scan with muxed-D flops in nine chains. Shift them at 25 MHz
(40 ns on both clock pins) with ``test_mode`` and ``scan_en`` high, which
is the ``shift`` mode of the constraints. The shift mode met setup by
3.89 ns at slow and hold by 0.106 ns at fast (``make-signoff-12``). The
chain lengths were traced through the final netlists, and a 96-bit
pattern shifted through each chain unchanged (own check ``own-scan`` in
``make-signoff-12``). The same check counts every sequential cell against
the chains. All 9,752 flops are on chains, 1,176 of the top and 2,144 in
each partition, spare flops included, and only the 17 clock gates and the
12 SRAMs are left off.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Content
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 1,220
     - chain 0 of band 0 (1,071 flops), then 149 of the top's ``clk`` flops
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 1,209
     - chain 1 of band 0 (1,073 flops), then 136 of the top's ``clk`` flops
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 1,201
     - chain 0 of band 1 (1,071 flops), then 130 of the top's ``clk`` flops
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 1,203
     - chain 1 of band 1 (1,073 flops), then 130 of the top's ``clk`` flops
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 1,198
     - chain 0 of band 2 (1,071 flops), then 127 of the top's ``clk`` flops
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 1,207
     - chain 1 of band 2 (1,073 flops), then 134 of the top's ``clk`` flops
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,205
     - chain 0 of band 3 (1,071 flops), then 134 of the top's ``clk`` flops
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 1,230
     - chain 1 of band 3 (1,073 flops), then 157 of the top's ``clk`` flops
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 79
     - the AHB slave's flops

A partition's chain 0 holds 26 of its spare flops and chain 1 the other
28, and the top's parts of chains 0 to 7 hold its 91. No chain mixes the
two clocks, and none ends on the first stage of a synchronizer.
``test_mode`` high also opens every clock gate.

The twelve SRAMs are outside the chains. Their wrappers tie every BIST
input low (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``),
``A_DLY`` high and the bit mask to all ones, so the chip has no BIST
access to them. The flops that capture their read data are scanned.

You can test the memories through the register port instead, one band at
a time, with ``INDEX``, ``DATA0`` to ``DATA3`` and ``CMD`` of the band
(*Register map* and *Indirect SRAM access* in *Kowmung-FEQ interface*):

1. Write a pattern into ``DATA0`` to ``DATA3`` and ``FILL`` the tone
   records (``INDEX.STORE`` = 0), which writes both tap stores at every
   address in about 1,030 cycles.
2. ``READ`` each of the 1,024 records, waiting for ``PENDING`` to fall,
   and compare ``DATA0`` to ``DATA3`` with the pattern.
3. Repeat with the inverted pattern, and with patterns that hold the
   address, which ``WRITE`` places record by record.
4. Do the same on the error store (``INDEX.STORE`` = 1), whose word is
   ``DATA0``.

Run the test with no symbol on the tone bus and no report armed, so that
the pipeline and the report take no cycle of the stores.

Spare cells
-----------

Both levels carry islands of spare cells for a later change made in the
metal layers alone. No logic cell lies farther than 200 um (Manhattan)
from a spare cell. A partition island holds four inverters, two buffers,
two each of NAND2 and NOR2, one each of AND2, OR2, XOR2, MUX2, AOI21 and
OAI21, two scan flops with asynchronous reset, four tie-low cells and a
tie-high cell. A top island holds two inverters, one each of buffer,
NAND2, NOR2, XOR2, MUX2 and AOI21, one scan flop, two tie-low cells and a
tie-high cell. Spare instances are named ``spare_<island>_<kind><n>`` at
their level's top (for example ``u_band2/spare_14_xor0`` in a partition
and ``spare_07_flop0`` in the top).

Every gate input and every flop's D input is on one of the island's
tie-low cells, and every flop's reset on its tie-high cell, at most eight
pins a tie cell. To use a gate, you take its inputs off the tie net and
wire its output. Spare gates and tie cells are dont_touch in the
databases. Each spare flop is clocked from the nearest gated branch of
``clk``, balanced by the clock tree, and is on a scan chain, so a flop
taken into use is already clocked and testable. Its scan input and output
must stay on the chain.

The tables below give each island's position, as the mean of its cells'
centres, and its contents. ``make own-spares`` writes them from the final
layouts, and checks the 200 um bound and the chains. The partition's table
is that of ``make-signoff-5`` and ``make-signoff-12`` alike, and the top's
that of ``make-signoff-12``.

.. include:: spare_islands_feq_band.rst

.. include:: spare_islands_kowmung_feq.rst

Release 2.1.1 for the chip
--------------------------

Release 2.1.1 drops into the place of release 2.1. Replace every view of
the top with those of 2.1.1 and time the block's ports with its
constraint files. Balance your tree to the insertion delays and mean
clock arrivals under *Clocks*, because those of release 2.1 do not hold
for the new layout.

A transfer that waits on the main domain when ``rst_n`` asserts ends with
ERROR, or with OKAY if its acknowledge reaches the AHB-Lite slave within
three ``hclk`` periods after ``rst_n`` falls, and an OKAY read carries the
value read before the reset (*AHB-Lite slave* in *Kowmung-FEQ
interface*). Your software must therefore take either answer from a
transfer that a main reset cuts. Nothing else changes for the chip.

``ID`` is unchanged, so software can't tell 2.1.1 from 2.1 or 2.0 by it.
``TOPSTATUS.ARMLOST`` (*Kowmung-FEQ interface*) tells 2.0 apart from the
later releases. With a report armed, write ``REPORT`` = 1 once more and
read ``TOPSTATUS``, whose bit 1 reads 1 on 2.1 and 2.1.1 and 0 on 2.0,
and then write ``TOPSTATUS`` = 2 to clear it. The report armed by the
first write is still captured and sent, so make the test when your
software wants a report anyway. A revision field that a change of the
metal can set is left to the next base revision.

The head builds release 2.1.1 alone. Releases 2.0 and 2.1 are rebuilt at
commit 9be3730. Check out that commit and run ``make signoff``, which
builds and signs off both levels of 2.0, makes the change of release 2.1
on the 2.0 top in its metal layers alone, signs off the changed top,
lists the mask layers that differ from 2.0, and writes and reads back the
views of both releases. ``make metal-change`` at that commit runs the
change alone. The stage is described in *Release 2.1: a metal-only change
of the top* in *Kowmung-FEQ specification*.

Changes after a release
-----------------------

A change that reaches the RTL, the bench, the model and the documents of
the top can be made as a functional ECO of the top's routed database, that
of release 2.1.1 in ``build/kowmung_feq``, as release 1.1 added the report
step. The ECO keeps the ports, pins, outline, clock tree and partitions
and moves no placed cell of the top, so the block stays a drop-in
replacement. You write the change as a patch of the source, taken from
the project's root as ``git diff`` writes it, and run
``make eco-change ECO_PATCH=eco/NAME.patch``. The patch is applied to a
copy of the source in ``build/kowmung_feq_change/src`` and must apply
without fuzz or offset.
The patched top is synthesized and compared with the netlist of
``build/kowmung_feq`` cone by cone, and the ECO stage puts the changed
cones into that folder's routed database, names the new cells after the
patch and writes ``final.odb``, ``final.def`` and ``final.gds`` into
``build/kowmung_feq_change``. New registers become scan flops and are
stitched into a ``clk`` chain between two flops of the hub or the
report. A patch of the partition's RTL is refused, since the ECO changes
the top alone and such a change needs the full flow.

``make eco-change-equivalence`` proves the ECO's netlist equal to the
patched RTL, and ``make eco-change-bench`` runs the patched bench with
its planted faults. To sign off the change, you add a configuration of
each level that includes the level's limits and common files and takes
its design description from ``build/kowmung_feq_change``, and the top's
layout from there as well. The top's configuration holds a ``[frozen]``
table against ``build/kowmung_feq/final.def``. Its ``except`` list is
taken from the stage's change report (``reports/changes.txt``): every
cell listed as removed, and the new registers, which join the clock
tree. Every change renews the list.

A change in the metal layers alone was made for release 2.1, by the flow
of commit 9be3730 on the 2.0 top. That flow binds the change's logic to
free spare cells, keeps every cell in its master and place and routes
again only the nets whose pins change. The head does not hold it, because
its base checks, bindings and tests name the 2.0 top. Its scripts and
patches are still in the tree, and using them on the 2.1.1 top takes new
base checksums, which ``make release-checksums`` writes, and new
bindings. For any change that moves the clock of a scan flop, name the
flop in ``CHAIN_FLOPS``, and ``own-timing`` then times in ``shift`` the
hold of the scan paths into and out of it, beside those of every spare
flop in use.

What is estimated or unchecked
------------------------------

* The parasitics of the views are the router's extraction with the kit's
  nominal rules, scaled for capacitance alone. They are estimates of the
  slow and fast RC corners. On them a partition's worst setup slack is
  1.246 ns, against 1.330 ns on the sign-off's own extraction
  (``make-signoff-5`` and ``make-signoff-12`` alike).
* The partition's timing models were read back and not compared with
  flat timing. Its constraints hold its bound of ``rst_n`` in the same
  way as the top's.
* The bound of ``rst_n`` in the delivered constraints is pessimistic, by
  up to 0.51 ns on the top's model in ``shift`` at slow
  (``make-signoff-12``). Time the 10 ns bound flat with the block's own
  constraints if you need it exactly.
* The top was closed and signed off against the partition's timing
  models, which are the files delivered here. Flat timing of both levels
  with the sign-off's parasitics gave setup +1.330 ns at slow, inside
  every partition alike from ``u_schedule.beat_lead`` into the lane's
  multiplier, and hold +0.011 ns at fast, on the top's ``eq_first``
  output against the block's mean clock arrival (own check
  ``own-timing`` in ``make-signoff-12``). The top's own sign-off times
  that output against its own registers and gives +0.181 ns.
* The written output delays are numbers, taken from the clock arrival at
  the block's reference register when the views were written, and they
  lose the credit of the clock path that a port shares with that
  register. Timed flat on the views of ``make-signoff-12``, hold on the
  ``eq_*`` outputs at fast is +0.063 ns (``eq_first``) with them, as
  ``make check-handoff`` times it, and +0.048 ns with the block's own
  constraints in their place. The written delays are therefore 15 ps
  looser there, so time the hold of these outputs with the block's own
  constraints if you need it exactly.
* The drop is static only, with ideal sources on the straps. Dynamic drop,
  electromigration and crosstalk were not analysed.
* The sign-off's DRC did not check metal density, and the block holds no
  metal fill. The SRAMs are the kit's layouts, with the kit's empty
  placeholder cells (``RM_IHPSG13_1P_BITKIT_*``), and DRC and LVS took
  them as black boxes.
* The capture cycle of scan (``test_mode`` high, ``scan_en`` low) has no
  timing view and was not timed. No test patterns come with the block.
* The antenna figures of the abstract are the router's own. The views
  stage compares their gate, diffusion and metal areas with those measured
  on each pin's net in the layout, and all 404 pins that carry them agreed
  (``make-signoff-12``).
