Kowmung-FEQ-35b integration
===========================

Kowmung-FEQ-35b reaches the chip as one hard block, ``kowmung_feq_35b``, a
rectangle of 3,430.08 x 5,129.46 um in IHP SG13G2. It holds four
``feq_band_35b`` partitions of 2,461.92 x 1,243.62 um, stacked north to
south, and the top's own logic in a strip along each long side. Like the
17a block, it routes its signals on Metal1 to TopMetal1 and takes its
supply on TopMetal2 straps, so you place it, feed its straps, clock it,
drive its ports within their budgets and route nothing across it.

The derivative is a product of its own beside Kowmung-FEQ (17a), and not
a later release of it. Its level names differ from 17a's, so that no view
of one product can be taken for the other's in your library. Its ports,
their widths, the edges that carry them, the clocks, the modes and the
supply are those of ``kowmung_feq``. For the chip, these things differ:

* The outline is larger and the pins have moved along their edges (*Outline
  and pins*, below), so the block does not drop into the place of a 17a
  block.
* ``ID`` reads 0x4B463500 and carries a revision field that a later
  change of the metal alone can set (*ID and revision*).
* Each partition holds two 2048x64 tap stores, whose reads take two
  cycles, so flat timing must read the partition's own exceptions
  (*Flat timing*).
* Each partition has a third root clock gate, for the error report, and
  from release 3.1 both levels have register-level clock gates below
  their root gates (*Clock gating*), which move the clock arrivals
  (*Clocks*).

Everything that this document does not give is as given in *Kowmung-FEQ
integration*, which you should read first. The function and registers are
given in *Kowmung-FEQ-35b plan* and *Kowmung-FEQ-35b interface*.

The current release is 3.1.1, and it takes the place of release 3.1 in
the chip. Its partition is exactly that of release 3.1, from the same
source and flow. Its top is the routed top of release 3.1 with a mend of
the AHB-Lite slave that *Resets* describes, made in the metal layers
alone: the reset pins of the slave's two synchronizers are tied high
through the buffers that carried ``rst_n`` to them, and two nets are
routed again. Every cell, fill cell and diode keeps its master and place,
and the clock trees are those of 3.1, so the clock arrivals and the
figures below are those of 3.1 and your tree needs no change for 3.1.1.
For the chip, these things changed since release 3.1:

* The top's GDS, parasitics and netlist differ from those of 3.1 in the
  metal and via layers of the two changed nets, and its timing models are
  written again from the new parasitics.
* The AHB-Lite slave answers a transfer that a main reset cuts with ERROR
  or with OKAY (*Resets*).
* One tie cell of the spare island 75 drives the changed chain, and no
  spare gate or flop is taken (*Spare cells*).

The ports, pins, pin order and outline are still those of release 3.0.1,
which the sign-off's ``frozen`` check holds through the routed 3.1 top.
The register map, ``ID``, the clocks, the resets' lengths and release
counts, the modes and the block's own constraints are those of release
3.1. Release 3.1 took the place of release 3.0.1 (``make-signoff-8``,
commit 04afb21) with the same ports, pins and outline, and its power,
clock gates and clock arrivals differ from those of 3.0.1, as *Power*,
*Clock gating* and *Clocks* give them.

Each figure below is named with its run. The figures come from run
``make-signoff-13``, a ``make signoff`` from a clean checkout of commit
bf86f58, which built and signed off both levels, ran the own checks of
the derivative and wrote and read back its views. Pin and cell positions
are read from that run's final layouts. Where a figure equals that of
release 3.1 in run ``make-signoff-11``, a ``make signoff`` of commit
4cfd573, the text says so.

Views
-----

``make handoff-35b`` writes the views of both levels into
``build/handoff_35b/LEVEL/``, and ``make check-handoff-35b`` reads them
back. The files are those of 17a with the level names of the derivative,
and one file more for each mode:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kowmung_feq_35b.gds``, ``.lef``, ``.v``
     - the layout with the partitions' layouts merged, the abstract, and the netlist with the module ``feq_band_35b``
   * - ``kowmung_feq_35b_CORNER.lib``, ``_CORNER.spef``
     - timing models and parasitics at slow, typical and fast; the partitions' parasitics are in ``feq_band_35b_CORNER.spef``
   * - ``kowmung_feq_35b_MODE_CORNER.sdc``
     - the constraints of each mode at each corner, with the port delays and the bound of ``rst_n`` as numbers
   * - ``kowmung_feq_35b_MODE_partitions.sdc``
     - the partition's own timing exceptions, set from inside each of ``u_band0`` to ``u_band3``
   * - ``SHA256SUMS``
     - the checksums of the files above

Flat timing
-----------

A tap store of the derivative is a 2048x64 SRAM, whose clock-to-output
at the slow corner does not fit one cycle, so its read takes two cycles.
The store is read in one cycle, disabled in the next, and the flops at
its data pins capture on the second edge after the read. The partition's
constraints therefore carry a multicycle path of 2 for setup and 1 for
hold from the tap stores' clock pins to the flops that capture their
reads (``u_store.tap_capture``), and to nothing else. The store's RTL
asserts in every simulation that a tap store is never enabled in the
cycle after a read and that those flops load on the second edge alone.
The exception covers the 128 capture flops of a partition, which sit
behind a register gate of their own in 3.1 (``u_store.u_capture_gate``). The error store keeps the one-cycle capture of 17a.

The top's constraints can't name these flops, since the partition is an
abstract there. To time the block flat, you read the top's constraints of
the mode and corner and then ``kowmung_feq_35b_MODE_partitions.sdc``,
which sets the same two exceptions with ``current_instance`` on each
partition. Without it each read is timed in one cycle and misses by
1.448 ns at slow. The test ``flat timing without the partition's
exceptions`` gave that figure on the first layouts of the derivative, and
none of ``make-signoff-8``, ``make-signoff-11`` and ``make-signoff-13``
runs it.
The file is written from the partition's delivered constraints, and the
read-back derives it again from those of every corner and fails on any
difference.

The project's own flat runs (``own-timing``, ``own-power`` and the
read-back) take the same exceptions from the partition's constraints of
each mode, and the Liberty of every memory that the partition's netlist
holds.

The partition's parasitics of earlier layouts held one loop of resistors,
on its ``rst_n`` net, which the timer solves exactly and reports with a
warning once the top's net joins it. The flat runs accept that one warning
and stop at any other. The flat runs of ``make-signoff-8``,
``make-signoff-11`` and ``make-signoff-13`` gave no such warning.

Outline and pins
----------------

The outline, the core and the pins below are those of the final layouts
of ``make-signoff-8``, ``make-signoff-11`` and ``make-signoff-13``, which
the ``frozen`` checks hold equal, as *Kowmung-FEQ-35b bus plan* records
them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die, origin at the south-west corner
     - 3,430.08 x 5,129.46 um (17.59 mm2)
   * - core
     - 3,389.8 x 5,084.1 um
   * - partitions
     - four of 2,461.92 x 1,243.62 um, all in R0, ``u_band0`` in the north, with channels of 26.46 um
   * - strips
     - 463.7 um (west) and 464.2 um (east) wide, the full height
   * - signal pins
     - those of 17a, every one on the die's edge, on Metal3 on the west and east edges and on Metal2 on the south and north edges

The ports stand on the edges of 17a, but the floorplan places each group
by the data flow, so you must take every position from the abstract. The
table gives where each group lies along its edge, counted from the
south-west corner in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place (um)
   * - west
     - ``tone_valid``, ``tone_lead``, ``tone_data[127:0]``
     - within the middle third of the edge, 1,711 to 3,419, lane 0 at the north end, lane 3 at the south end and the beat flags between lanes 1 and 2
   * - east
     - ``eq_data`` lane b (bits 32b+31 to 32b)
     - each bit level with the ``eq_data`` pin of ``u_band<b>`` that feeds it, lane 0 at 4,421 to 4,447 and lane 3 at 610 to 636
   * - east
     - ``eq_valid``, ``eq_first``, ``err_valid``, ``err_ready``, ``err_last``, ``err_data[31:0]``
     - 2,549 to 2,580, level with the mean height of the four bands' ``err_`` pins
   * - north
     - the AHB-Lite ports
     - 3,137 to 3,219, over the middle of the east strip
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - 247 to 257, under the middle of the west strip
   * - south
     - ``scan_out[7:0]``
     - 2,958 to 3,306, under the east strip, each below the last flop of its chain, where the place stage moves it
   * - south
     - ``hclk``, ``hresetn``, ``scan_in[8]``, ``scan_out[8]``
     - 3,177 to 3,180, under the middle of the east strip

Three groups moved against 17a. The tone pins take the middle third of
the taller west edge (17a: 1,372.1 to 2,743.9 um). Each ``eq_data`` bit
stands level with the partition port that feeds it, so the lanes follow
the taller bands. The ``err_`` group stands at the middle of the east edge
(17a: 2,105.5 to 2,400.3 um) and takes ``eq_valid`` and ``eq_first`` with
it, because the packer of the report sits level with the channel between
``u_band1`` and ``u_band2``, where the report reads of the two outer bands
are equally long.

From release 3.1 the pins are frozen to release 3.0.1. Each level's
``frozen`` check holds its ports, pin shapes, pin order and outline to a
pin table of the 3.0.1 layouts (``flow/feq_band_35b/release_3.0.1_pins.txt``
and ``flow/kowmung_feq_35b/release_3.0.1_pins.txt``, written by
``scripts/pin_table.py``), as *Outline and pins* of *Kowmung-FEQ
integration* describes for 17a, and both passed in ``make-signoff-11``. In
release 3.1.1 the partition's check does so again, and the top's holds
its ports, pins, pin order and outline to the routed 3.1 top
(``make-signoff-13``).

Every signal pin but ``htrans[0]`` carries antenna figures in the
abstract, as in 17a. Inside the block, the top's route stage places
56 antenna diodes, one beside each of 14 pins of each partition
(``make-signoff-11``). The flat antenna check of every net across a
partition edge gave 169.61 of 200 at worst (``own-antenna`` in
``make-signoff-13``, as in ``make-signoff-11``), within the 90% of the
limit that is kept for a later change of the metal.

The blockages and the halo are those of *Blockages and halo* in
*Kowmung-FEQ integration*. Metal1 to TopMetal1 are blocked over the whole
die and TopMetal2 everywhere but one lane at each supply strap, so you
route no signal over the block and keep a halo of 10 um around it.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal, and its
supply pins are its TopMetal2 straps. Each partition takes its supply
from the top on its TopMetal1 pins, which the top's TopMetal2 straps join
from above.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - direction
     - west to east, from x = 20.16 to 3,409.92 um
   * - width
     - 3.0 um
   * - pitch
     - 60.0 um for each net, ``VSS`` and ``VDD`` alternating
   * - straps
     - 84 of ``VDD`` at y = 72.68 to 5,052.68 um and 85 of ``VSS`` at y = 42.68 to 5,082.68 um, the centre lines in the abstracts of ``make-signoff-8``, ``make-signoff-11`` and ``make-signoff-13``

Your grid must join every strap on TopMetal2, as *Power* of *Kowmung-FEQ
integration* describes. The split of the static drop is that of 17a. Of
the chip's 3% per rail, the block may take 1.0% from its TopMetal2
straps to every cell, and the rest is the chip's. Within the block the
specification's limits bound each partition to 2.0% from its TopMetal1
pins and the top to 1.0% from its straps.

.. list-table::
   :header-rows: 1

   * - Part
     - Static drop
     - Run
   * - the top, from its straps to the partitions' pins and its own cells
     - 0.040% (0.48 mV, ``VSS``)
     - ``make-signoff-13``
   * - a partition, from its TopMetal1 pins to its cells
     - 0.034% (0.41 mV, ``VDD``)
     - ``make-signoff-13``
   * - the block, the worse rail of each level added (``own-ir-share``)
     - 0.073%
     - ``make-signoff-13``

In the sustained workload of the locked bench, at the typical corner,
release 3.1.1 draws 40.75 mW: 9.62 mW in each partition and 2.28 mW in
the top's own cells (``make-signoff-13``, as in ``make-signoff-11``).
Release 3.0.1 drew 67.51 mW, of which 62.13 mW in the partitions
(``make-signoff-8``), and the 17a block draws 35.88 mW
(``make-signoff-13``). The top's figure adds four times
the partition's own run, so it is an estimate from the partition's
Liberty view and workload.

.. list-table::
   :header-rows: 1

   * - Level, mW
     - Sequential
     - Clock
     - Combinational
     - SRAMs
     - Total
   * - a partition
     - 2.468
     - 1.501
     - 2.503
     - 3.147
     - 9.619
   * - the top's own cells
     - 0.801
     - 1.264
     - 0.214
     -
     - 2.278

The sign-off's clock figure holds the clock tree and the clock gates.
Most of the saving lies in the flops' clock pins and the clock buffers,
which the register-level gates (*Clock gating*) stop while their groups
keep their values. The standard cells' idle power is 12.66% of their
active power (``own-power`` in ``make-signoff-13``; limit 15%), so a
block that waits for symbols draws about an eighth of the standard
cells' active power.

Clocks
------

The clocks, their periods in both modes and the registers that each one
reaches are those of *Clocks* in *Kowmung-FEQ integration*. Only the pins
have moved. ``clk`` enters under the west strip, at 246.7 um beside the
main domain's reset and test pins, and ``hclk`` under the east strip,
whose north end holds the AHB-Lite slave. At the slow corner ``clk``
reaches the top's registers at a mean of 3.665 ns with a spread of
0.555 ns (``make clock-report-35b`` on the layouts of
``make-signoff-13``), and the top's sign-off measured 0.296 ns of skew
between the registers at the ports (``make-signoff-13``).

As in 17a, every port budget counts from the block's mean clock arrival
at its registers, and your tree must treat each clock pin as a sink that
deep, less the delay of your own last buffer. Release 3.1 does not keep
the arrivals of 3.0.1: its register-level clock gates (*Clock gating*)
add levels to both trees, so a chip built around 3.0.1 must balance its
tree again. Release 3.1.1 keeps the clock trees of release 3.1, so a
chip balanced to 3.1 keeps its tree. The figures to use are those of
``make-signoff-13``, equal to those of 3.1 in ``make-signoff-11``, with
those of 3.0.1 (``make-signoff-8``) beside them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay, slow (ns)
     - Insertion delay, fast (ns)
     - Mean arrival, slow (ns)
     - Mean arrival, fast (ns)
   * - ``clk``, releases 3.1 and 3.1.1
     - 3.16 to 3.72
     - 1.30 to 1.55
     - 3.67
     - 1.50
   * - ``hclk``, releases 3.1 and 3.1.1
     - 1.42 to 1.62
     - 0.58 to 0.67
     - 1.79
     - 0.72
   * - ``clk``, release 3.0.1
     - 2.40 to 2.83
     - 1.00 to 1.14
     - 2.79
     - 1.26
   * - ``hclk``, release 3.0.1
     - 0.90 to 0.93
     - 0.36 to 0.37
     - 1.08
     - 0.44

The insertion delays are read from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the timing models for a rising edge at an
ideal input slew, and the mean arrivals are the sign-off's, with an
``sg13g2_buf_2`` ahead of the pin, as in 17a. ``make clock-report-35b``
compares the arrivals with those of 3.0.1 and fails outside 0.10 ns at
slow and 0.05 ns at fast. On the layouts of ``make-signoff-13`` it gives
``clk`` +0.873 ns at slow and +0.239 ns at fast at the top's registers,
+0.363 and +0.142 ns at the partition's, and ``hclk`` +0.715 and
+0.277 ns, as in ``make-signoff-11``. The top's tree delays the
partitions' clock pins to 1.75 to 1.93 ns at slow, and its own registers
follow the partitions'. The report also fails where a mean arrival is
later than release 3.1 lists it (``clk`` 3.665 and 1.504 ns at the top's
registers and 1.918 and 0.816 ns at the partition's, ``hclk`` 1.790 and
0.718 ns, at slow and fast), and release 3.1.1 gives those figures
exactly.

The partition's timing view is written from the sign-off's parasitics.
At the top's ``clk`` pins of the partitions it gives an insertion delay of
1.865 to 1.874 ns at slow and 0.816 to 0.817 ns at fast on the layouts of
``make-signoff-13``, as in 3.1 (1.553 to 1.560 and 0.695 to 0.696 ns in
3.0.1), and each pin's arrival is listed under *Clock arrival at the
partitions* in *Kowmung-FEQ-35b port budgets*.

Port budgets
------------

The budgets at the block's pins are those of *Port budgets* in
*Kowmung-FEQ integration*. They are the limits of the top's sign-off.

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
   * - the AHB-Lite ports
     - ``hclk``
     - 9.0
     - 9.0
   * - ``scan_in``; ``scan_out``
     - ``clk``, ``hclk`` for chain 8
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

The top's sign-off times every path through the partition's timing model
and met them all, with +1.804 ns of setup slack at slow and +0.089 ns of
hold slack at fast in ``func`` (``make-signoff-13``, as in
``make-signoff-11``). The bounds of ``rst_n`` and the clock arrivals that
the delivered constraints hold as numbers are derived as in 17a. In
``func``, ``rst_n`` reaches no register of ``hclk``, so that mode bounds
it to ``clk`` alone. At slow the bound is 10.0 ns less 3.384 ns of clock
arrival (``make-signoff-13``; in 3.1, whose ``rst_n`` also cleared two
``hclk`` flops, 3.384 ns for ``clk`` and 1.641 ns for ``hclk``, and 2.529
and 1.019 ns in 3.0.1).

Inside the block, each partition port is driven or taken by a flop on
each side within one cycle of ``clk``, and the cycle is shared between
the partition and the top. You need these budgets only when you time the
block flat and judge a path across a partition edge. They are derived for
the taller stack in *Kowmung-FEQ-35b port budgets*.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Edge
     - In (ns)
     - Out (ns)
     - Top's share, estimate (ns)
     - Top's share, ``make-signoff-13`` (ns)
   * - ``tone_valid``, ``tone_lead``, ``tone_data``, ``tone_upper``
     - west
     - 5.0
     -
     - about 1.0
     - 2.32 at ``u_band0``
   * - ``eq_valid``, ``eq_first``, ``eq_data``
     - east
     -
     - 5.0
     - about 1.3
     - 1.95 at ``u_band0``
   * - ``acc_req``, ``acc_write``, ``acc_addr``, ``acc_wdata``, ``err_arm``, ``err_release``, ``err_req``, ``err_addr``
     - east
     - 6.0
     -
     - about 4.5 at ``u_band3``
     - ``acc_`` 5.35 at ``u_band3``, ``err_`` 4.89 at ``u_band0``
   * - ``acc_ack``, ``acc_rdata``, ``err_full``, ``err_rvalid``, ``err_rdata``
     - east
     -
     - 6.0
     - about 5.3 at ``u_band0``, about 5.8 at the outer bands
     - ``acc_`` 3.99 at ``u_band3``, ``err_`` 4.72 at ``u_band1``
   * - ``scan_in``, ``scan_out``
     - west
     - 5.0
     - 5.0
     -
     - not measured
   * - ``test_mode``, ``scan_en``
     - west
     - 2.5
     -
     - about 2.4 at ``u_band0``
     - not measured
   * - ``rst_n``
     - west
     - 0.0, bounded by 10 ns
     -
     -
     -

Each measured share is that of the worst band in ``func`` at slow, from
``own-timing`` in ``make-signoff-13``, as in ``make-signoff-11``, and
every share lies within its budget. The estimate gave the least margin to the report outputs of the
outer bands, but the top's route and ECO stages repair the paths through
the partitions' pins, inputs and outputs, to their share, and the access
inputs of ``u_band3`` hold the least margin, 0.65 ns, as in 3.1 (0.74 ns
in 3.0.1). *Measured shares* in *Kowmung-FEQ-35b port budgets*
gives the partition's side as well.

Resets
------

The resets, their minimum lengths and their release counts are those of
*Resets* in *Kowmung-FEQ integration*. Neither reset clears the stores,
so after power-up you must fill or write every tone record of every band
before the first symbol. A ``FILL`` of a band writes its 2,048 records in
about 2,060 cycles when the band is idle.

The AHB-Lite slave's two ``hclk`` synchronizers, of the main domain's
released-reset flag and of the hub's acknowledge, have no reset, so
``rst_n`` clears no ``hclk`` register and the ``hclk`` logic sees a main
reset only through ``hclk`` edges. A transfer that waits on the main
domain when ``rst_n`` asserts ends with ERROR, or with OKAY if its
acknowledge reaches the AHB-Lite slave within three ``hclk`` periods
after ``rst_n`` falls, and an OKAY read carries the value read before the
reset (*AHB-Lite slave* in *Kowmung-FEQ interface*, which *Kowmung-FEQ-35b
interface* follows). Your software must therefore take either answer from
a transfer that a main reset cuts.

ID and revision
---------------

``ID`` at 0x000 reads 0x4B463500. Bits 31 to 16 hold 0x4B46 as in 17a,
bits 15 to 8 hold ``PRODUCT`` = 0x35, bits 7 to 4 read zero, and bits 3
to 0 hold ``REVISION``, which is 0 in releases 3.0, 3.0.1, 3.1 and 3.1.1,
so software can't tell 3.1.1 from 3.1 by it. The AHB-Lite slave
answers ``ID`` with no wait state at any time, also while the main
domain is in reset.

17a reads 0x4B464551 in releases 2.0, 2.1 and 2.1.1, and its low byte is
part of the constant, not a revision. A driver that serves both products
therefore compares ``ID`` bits 31 to 8. A value of 0x4B4645 is 17a, whose
release 2.0 is told apart from the later ones by ``TOPSTATUS.ARMLOST`` as
*Release 2.1.1 for the chip* of *Kowmung-FEQ integration* describes. A value of 0x4B4635 is
35b, and only then does the driver read ``REVISION`` from bits 3 to 0.
``TOPSTATUS.ARMLOST`` is part of the 35b register map from the start.

Each bit of ``REVISION`` is driven by a tie-low cell of its own
(``u_ahb_slave.u_revision.u_bit0`` to ``u_bit3``). The four cells stand
side by side on the row of the slave's read multiplexer gates that they
feed, with their origins at 3,023.5 to 3,029.3 um east and 3,617.5 um
north (``make-signoff-13``). A later change in
the metal layers alone sets a bit by moving that bit's multiplexer input
from its tie-low cell to a tie-high cell with a short wire. The nearest
spare island's tie-high cell is within 200 um, as the spare cover keeps
every cell. Synthesis and repair leave the four cells and their nets as
the source has them.

Clock gating
------------

Each partition has three root gates near the root of its tree, one more
than 17a, as *Clocks, resets and modes* of *Kowmung-FEQ-35b plan* gives
them. The report of the derivative is longer than the idle time between
symbols, so it has a gate of its own, and the tap stores stay still while
a report drains.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Clocks
     - Open while
   * - pipeline gate
     - the window, lane, slicer and update
     - from the leading beat until the last write-back, as in 17a
   * - store gate
     - the tap stores, their capture flops, the command logic and the ``INDEX`` and ``DATA`` registers
     - a symbol is in progress, a command is pending or an ``acc_`` request is being served
   * - report gate
     - the error store, the registers that drive it, the error word's capture flops and the ``err_rvalid`` pipeline
     - the store gate is open, or an ``err_`` read is in progress

From release 3.1 each group of registers that load together has a gate
of its own below the root gate that feeds it, written in the RTL through
the clock-gate wrapper (``sg13g2_slgcp_1``) with its test enable on
``test_mode``. A gate is closed in every cycle in which its registers
would keep their value. The flop counts below are those of the final
layouts of ``make-signoff-13``.

.. list-table::
   :header-rows: 1

   * - Gate (partition)
     - Below
     - Flops
     - Open for
   * - ``u_datapath.u_window.u_period_gate``, ``u_neighbour_gate``
     - pipeline gate
     - 212, 32
     - the window's registers once a period, and the neighbour's once a symbol
   * - ``u_datapath.u_lane.u_partial_gate``, ``u_product_gate``
     - pipeline gate
     - 233, 76
     - the complex multiplier's partial products and products, not in the phases whose results nothing takes
   * - ``u_datapath.u_sum.u_first_gate``, ``u_second_gate``, ``u_last_gate``, ``u_out_gate``
     - pipeline gate
     - 76, 78, 32, 32
     - each partial sum, the sum and the output of the three-tap sum, in the phase that loads it
   * - ``u_datapath.u_record_gate``, ``u_minus_gate``, ``u_zero_gate``
     - pipeline gate
     - 544, 44, 40
     - the registers that load once a period, each group in its own phase (the tone records from read to write-back among them)
   * - ``u_store.u_tap_gate``, ``u_capture_gate``, ``u_data_gate``
     - store gate
     - 139, 128, 140
     - the tap stores' address and data ahead of a store cycle, the capture of a read, and ``INDEX`` and ``DATA``
   * - ``u_registers.u_answer_gate``
     - store gate
     - 32
     - an access read's answer and its return to zero
   * - ``u_store.u_error_gate``
     - report gate
     - 43
     - the error store's address and data ahead of a store cycle
   * - ``u_schedule.u_beat_gate``
     - ``clk``
     - 64
     - a valid beat at the pins (``tone_valid``)
   * - ``u_registers.u_request_gate``
     - ``clk``
     - 36
     - an access request at the pins (``acc_req``)
   * - ``u_store.u_address_gate``
     - ``clk``
     - 11
     - a report request at the pins (``err_req``)

The last three gates take their enable from the partition's input pins
through no register, so the enable arrives at the gate within what the
pin's input budget leaves of the cycle (*Kowmung-FEQ-35b port budgets*).
The one-bit flags at the pins (beat valid and lead, the access and report
requests) stay on the free clock, because a flag clocked only while its
input is 1 would never load the 0 after it; only the data and address
registers behind them are gated. 21 flops of a partition, the flags and
the root gates' own control, stay on the free clock.

.. list-table::
   :header-rows: 1

   * - Gate (top)
     - Clock
     - Flops
     - Open for
   * - ``u_distributor.u_input_gate``
     - ``clk``
     - 128
     - a valid beat at ``tone_valid`` once the main reset is released
   * - ``u_report.u_read_gate``, ``u_return_gate``
     - ``clk``
     - 31, 32
     - the packer's read path and return register, while a drain runs, a word is held or a read is in flight
   * - ``u_report.gen_word[0..7].u_word_gate``
     - ``clk``
     - 32 each
     - each FIFO word, when it is written
   * - ``u_hub.u_access_gate``, ``u_read_gate``
     - ``clk``
     - 38, 32
     - the hub's holding registers once a transfer is sampled, and its read data
   * - ``u_ahb_slave.u_wdata_gate``, ``u_response_gate``
     - ``hclk``
     - 32, 32
     - the AHB-Lite write data and read response

The stations' and the merge's gates of 17a stay as they are. The top's
input valid and lead flags, like the partitions', stay on the free clock,
and so do 43 other ``clk`` flops and 16 ``hclk`` flops of the top.
``test_mode`` high opens every gate, as in 17a, and the spare flops of
each level are clocked behind a gate of their own (*Spare flop clock*).

The clock tree starts a subtree at each gate, so a closed gate stops its
buffers too. The gates add levels to the tree, and the block's clock
arrivals are later than those of 3.0.1 (*Clocks*).

Test
----

Scan is that of *Test* in *Kowmung-FEQ integration*: full scan with
muxed-D flops in nine chains, shifted at 25 MHz with ``test_mode`` and
``scan_en`` high. Each partition has two chains, and chain j (0 to 7)
passes chain j mod 2 of band j/2 and then a share of the top's ``clk``
flops. Chain 8 holds the ``hclk`` flops of the AHB-Lite slave. The spare
flops of both levels are on the chains, and their gate opens with
``test_mode``, so they shift with the rest. The clock gates stay off the
chains (23 in each partition, 25 at the top, the spare gates among them),
since ``test_mode`` holds each one open. No chain starts at a spare flop,
so every scan input has its timing check in ``func`` too, where the spare
gate is closed, as the timing model gives it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - shift setup slack at slow, top
     - +2.099 ns
     - ``make-signoff-13``
   * - shift setup slack at slow, partition
     - +5.101 ns
     - ``make-signoff-13``
   * - shift hold slack at fast, top
     - +0.089 ns
     - ``make-signoff-13``
   * - flops on chains
     - 10,076 of 10,076, of which 1,268 in the top and 2,202 in each partition
     - ``own-scan`` in ``make-signoff-13``
   * - chains 0 to 7
     - 1,284, 1,235, 1,256, 1,220, 1,258, 1,219, 1,259 and 1,265 flops
     - ``own-scan`` in ``make-signoff-13``
   * - chain 8
     - 80 flops
     - ``own-scan`` in ``make-signoff-13``
   * - a partition's chains 0 and 1
     - 1,120 and 1,082 flops
     - ``own-scan`` in ``make-signoff-13``

The twelve SRAMs are outside the chains. Their wrappers tie every BIST
input low and ``A_DLY`` high. The tap stores' bit mask is tied to all
ones, and the error store's carries the half of the word that a tone
writes, so the chip has no BIST access to them. The flops that capture
their read data are scanned.

You can test the memories through the register port, band by band, as
*Test* of *Kowmung-FEQ integration* describes, with 2,048 records a band.
A ``FILL`` of the tone records takes about 2,060 cycles, and ``INDEX.TONE``
is bits 10 to 0. The error store (``INDEX.STORE`` = 1) holds one 32-bit
error word a tone in ``DATA0``.

Spare cells
-----------

Both levels carry islands of spare cells with the mix, naming, ties and
scan of *Spare cells* in *Kowmung-FEQ integration*, and no logic cell
lies farther than 200 um (Manhattan) from a spare cell. The partition's
islands come from a cover of all of its rows at 180 um, not of its placed
logic alone, because the clock tree and the repairs are built after the
islands and put buffers where the placement left rows empty. The rows
stop at the memories' halos, so no island stands under a memory, and the
cover takes the columns beside the tap stores as well. The rows hold about
1.69 mm2 and an island reaches at most 2 x 180 x 180 um2 = 0.065 mm2, so
the cover needs at least 27 islands. The columns, 416 um wide, and the
edges of the rows leave each island only part of its reach, and the cover
takes 51 islands of 1,173 cells. The farthest logic cell of the final
layout lies 178.4 um from a spare cell. The top holds 148 islands of
1,776 cells, and its farthest logic cell lies 189.4 um from one. Both
figures come from ``own-spares`` in ``make-signoff-13``.

The tables below give each island's position and its contents.
``make own-spares PRODUCT=35b`` writes them from the final layouts and
checks the 200 um bound and the chains, and ``make-signoff-13`` wrote
them again as committed.

.. include:: spare_islands_feq_band_35b.rst

.. include:: spare_islands_kowmung_feq_35b.rst

Spare flop clock
~~~~~~~~~~~~~~~~

The spare flops of each level are clocked from a clock gate of their
own, ``u_spare_gate`` (``sg13g2_slgcp_1``), whose ``CLK`` is on ``clk``
and whose ``GATE`` is on ``test_mode``, with ``SCE`` held low by the tie
cell ``u_spare_gate_tie``. The gate is closed whenever ``test_mode`` is
low, so in the functional mode the spare flops and the clock buffers
behind the gate do not switch. In the shift mode the gate is open, and
the spare flops shift on their chains as before. The gate and its tie
are dont_touch, as the other spare cells are, and the clock buffers
behind the gate count as logic for the 200 um cover.

The tree behind the gate is balanced against the rest of ``clk``. The
partition's gate stands beside the clock pin and drives 100 buffers to its
102 flops. The top's gate is moved before the tree is built to the
flops' mean place, which legalization puts on the west strip's edge, and
drives 187 buffers to its 148 flops (the final layouts of
``make-signoff-13``). Beside the pin, the top's spare branch arrived so
late that the balanced tree held every register of ``clk`` about 1.4 ns
later.

A change in the metal layers alone that uses a spare flop gives it a
functional clock as follows:

#. Take the flop's ``CLK`` off its net behind ``u_spare_gate``.
#. Connect ``CLK`` to the leaf net given for the flop's island in the
   tables below, with a wire from the nearest pin on that net.
#. Leave ``u_spare_gate``, its tie and its branch as they are, so the
   other spare flops keep shifting in test.

The flop keeps its scan input and output, so it stays on its chain.
Each table gives, for every island, the nearest leaf of the functional
clock tree (the output net of a clock buffer or clock gate that drives
registers) with room for all of the island's flops within the kit's
fanout limit of 8. It also gives the leaf's driver, its present loads,
the largest Manhattan distance from a flop of the island to a pin on the
net, and the clock gates above the leaf, nearest first. From release 3.1
most leaves lie behind register gates, so a flop on such a leaf takes an
edge only while its gate is open: take a leaf behind the gate whose
enable covers the new logic, or the nearest leaf behind no gate, which
the last two columns give (8 such leaves in the partition, 21 in the
top). Islands in rows that hold no functional logic lie far from any
leaf (up to 1,029.6 um in the partition and 1,479.4 um in the top, and
up to 1,421.2 um from a leaf behind no gate in the partition), so the new
wire adds clock delay.
Time the changed layout at both corners before you release it, and use
a spare buffer of the island on a long wire. ``make spare-leaves-35b``
writes the tables from both levels' final layouts.

.. include:: spare_leaves_feq_band_35b.rst

.. include:: spare_leaves_kowmung_feq_35b.rst

Own checks
----------

You run the project's own checks of the derivative with
``make own-checks PRODUCT=35b``, which reads the sign-off runs
``build/signoff/kowmung_feq_35b`` and ``build/signoff/feq_band_35b``, the
derivative's testbench and cases, and the port budgets of
*Kowmung-FEQ-35b port budgets*, and writes to ``build/own_35b``. Give
``OWN_STAGE=final`` for the stage databases, after ``make own-views
PRODUCT=35b OWN_STAGE=final``. ``make check-floorplan PRODUCT=35b``,
``make test-check-floorplan PRODUCT=35b``, ``make test-own-spares
PRODUCT=35b`` and ``make test-own-checks PRODUCT=35b`` serve the derivative
in the same way. Without ``PRODUCT`` every target judges the 17a levels as
before. ``make signoff`` runs the derivative's own checks, its floorplan
check and its views' read-back after those of 17a.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result in ``make-signoff-13``
   * - ``own-timing``, setup at slow
     - every share within its budget
     - ``flat budget: all 24 shares of the top within their budgets``, setup +0.572 ns in ``func``
   * - ``own-timing``, hold at fast
     - 0.0 ns against the block's mean clock arrival
     - ``flat timing: PASS``, hold +0.086 ns in ``func``
   * - ``own-latency``
     - 25 cycles, spread 0
     - ``bench figures: latency 25, spread 0``
   * - ``own-power``
     - idle at most 15% of active
     - ``idle power: 12.66 % of active, limit 15 %``
   * - ``own-scan``
     - every flop on a chain
     - ``scan: kowmung_feq_35b flops: 10076 on chains of 10076``
   * - ``own-reset``
     - every control output known after reset
     - ``reset: PASS``, 0 of 600 samples unknown on each of 22 outputs
   * - ``own-bus-plan``
     - the rules of *Kowmung-FEQ-35b bus plan*
     - ``check_bus_plan: all passed``
   * - ``own-antenna``
     - 180 of 200
     - ``antenna: PASS, worst ratio 169.61 of 200``
   * - ``own-ir-share``
     - 1.0%
     - ``ir share: block 0.073 % of the rail, share 1.0 %``
   * - ``own-spares``
     - 200 um
     - 178.4 um in the partition and 189.4 um in the top, ``spares: kowmung_feq_35b: PASS``
   * - ``check-floorplan``
     - the specification's utilization, ratios and channels
     - ``check_floorplan: all passed`` on both levels
   * - ``check-handoff-35b``
     - the top's model within 25 ps of flat timing, and the clock arrivals within the tolerance of 3.0.1
     - ``func at slow, 402 ports, the model within 0.011 ns of flat timing``, but ``check-handoff: FAIL`` on the clock arrivals (*Clocks*)
   * - ``make clock-report-35b``
     - the clock arrivals within 0.10 ns at slow and 0.05 ns at fast of 3.0.1, and no mean arrival later than release 3.1 lists
     - fails at both levels and corners on the arrivals of 3.0.1, and every mean arrival equals the listed figure (*Clocks*)
   * - ``make gate-enable-35b``
     - slack of the pin-enabled gates >= 0
     - ``gate enable: PASS`` at slow and fast, setup +2.496 ns and hold +0.149 ns at worst

The hold of the ``eq_`` outputs at fast, against the block's mean clock
arrival, is the thinnest figure of 17a's notes (*What is estimated or
unchecked* in *Kowmung-FEQ integration*). The top's own sign-off times
those outputs against its own registers. If your chip's flops at those
pins are clocked later than the block's mean arrival, time their hold
with the block's own constraints.

What is estimated or unchecked
------------------------------

* ``own-timing`` measures no share of the scan, ``test_mode``,
  ``scan_en`` and ``rst_n`` ports of a partition, so those stand as
  estimates.
* The bench has no run that refuses an inverted control of the tap
  store's second read cycle (a surviving mutant of ``make-signoff-8``,
  ``make-signoff-9``, ``make-signoff-11``, ``make-signoff-12`` and ``make-signoff-13``). The
  store's assertion still refuses a capture on the first edge, which the
  sign-off's planted fault shows. The other mutants that survive in 3.1
  and their reading are in the project's mutant record of release 3.1
  (``runs/mutants-35b.rst``).
* Releases 3.1 and 3.1.1 do not hold the clock arrivals of release 3.0.1
  (*Clocks*).
* The netlists of 3.1 and 3.1.1 are not proved equal to the 3.0.1 RTL,
  because the data and address registers behind the pin-enabled gates
  keep their values where 3.0.1 loaded them at every edge. Each netlist
  is proved equal to the RTL of its release, the partition's with 277 of
  its 2,102 register next states on random runs, and the locked bench
  passes on it.
* The block's power at the top adds four times the partition's own run,
  so it is an estimate from the partition's Liberty view and workload.
* The cause of a tie net with partial parasitics in ``top35-signoff-3``
  was not found. The layout that showed it is gone, and the next one
  passed.
* The items of *What is estimated or unchecked* in *Kowmung-FEQ
  integration* on the views' parasitics, the static drop, metal density,
  the SRAMs' placeholder cells and the capture cycle of scan hold for the
  derivative as well.
