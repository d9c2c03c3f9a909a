Kowmung-FEQ-35b bus plan
========================

The top of Kowmung-FEQ-35b carries the seven long buses of the 17a top
between its pins, its two logic strips and four partitions that are about
a quarter taller. Each band still flows straight from west to east. Its
tones arrive at the west pins, are registered in the west strip beside
the band, cross the partition inside it, and leave from the east strip
beside the band. The error reads and the register access run from the
east strip to each partition's east edge, and the clock, reset and scan
nets come from the south pins. No bus passes through a partition, and no
signal wire of the top crosses one.

This plan follows from *Floorplan* and *Port budgets* in *Kowmung-FEQ-35b
plan*, and it keeps the rules of *Kowmung-FEQ bus plan* wherever this
document does not change them. The port budgets are derived in
*Kowmung-FEQ-35b port budgets*.

Geometry
--------

The floorplan sizes the top from the partition's abstract: the stack of
four partitions with channels of whole rows, 15 um above and below it,
and a core at 3:2. The figures below are those of the final layout of
``make-signoff-13``, which the ``frozen`` checks hold to that of
``make-signoff-8``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - partition
     - 2,461.9 x 1,243.6 um, four in R0, ``u_band0`` in the north
   * - channel between partitions
     - 26.46 um, seven rows, against a limit of 30 um
   * - core
     - 3,389.8 x 5,084.1 um
   * - die
     - 3,430.1 x 5,129.5 um, 17.59 mm2, against the ceiling of 18.3 mm2
   * - west and east strips
     - 463.7 and 464.2 um wide, the full height
   * - partition pins, west edge
     - ``tone_*`` 594 to 650 um above the partition's south edge, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` 587 to 593 um
   * - partition pins, east edge
     - ``eq_*`` 572 to 601 um, ``err_*`` 602 to 642 um, ``acc_*`` 643 to 702 um

All partition pins are on Metal3, grouped near the middle of each edge.
The abstract blocks every layer up to TopMetal1 over the whole partition,
so the top routes no signal across it, and TopMetal2 carries the top's
supply over the partitions and joins their TopMetal1 pins.

Pins
----

The floorplan places every signal pin of the top from the data flow, by
query of the partitions' pins and of the units that the pin serves, on
Metal3 on the west and east edges and on Metal2 on the north and south
edges, two tracks apart at the least.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - west
     - ``tone_data`` lane b (bits 32b+31 to 32b), ``tone_valid``, ``tone_lead``
     - the middle third of the edge (1,711 to 3,419 um), lane 0 at the north end and lane 3 at the south end, each lane's bits in the order of its partition's ``tone_data`` pins, the beat flags between lanes 1 and 2
   * - east
     - ``eq_data`` lane b
     - each bit level with the ``eq_data`` pin of ``u_band<b>`` that feeds it (lane 0 at 4,421 to 4,447 um, lane 3 at 610 to 636 um)
   * - east
     - ``eq_valid``, ``eq_first``, ``err_ready``, ``err_valid``, ``err_last``, ``err_data``
     - packed level with the mean height of the four bands' ``err_`` pins (2,549 to 2,580 um), where the packer stands
   * - north
     - the AHB-Lite ports
     - packed over the middle of the east strip (3,137 to 3,219 um), above the AHB slave
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - packed under the middle of the west strip (247 to 257 um, ``clk`` at the west end), below the partitions' west edges that take them
   * - south
     - ``scan_out[7:0]``
     - each below the last flop of its chain, moved there in the place stage once the chains are stitched (2,958 to 3,306 um, under the east strip)
   * - south
     - ``hclk``, ``hresetn``, ``scan_in[8]``, ``scan_out[8]``
     - packed under the middle of the east strip (3,177 to 3,180 um)

The pin places are read from the final layout of ``make-signoff-13``.
``clk`` enters beside the other pins of the main domain and the root of
its tree in the west strip. At the middle of the edge the pin lay under
the stack, where no row is, and its wire to the root was 1.2 mm long.

The chains are stitched by location after the first global placement, and
most of them end in the east strip. A scan output left under the west
strip then needs a wire of about 3 mm from the east strip, round a
partition, which missed its 5.0 ns output delay by 0.627 ns at placement
(run ``top35-placement``).

Buses
-----

A station is a register stage of the top on the bus. Repeaters are the
buffers that placement and routing repair add on long runs. You should
expect vertical runs on Metal2, Metal4 and TopMetal1 in the strips and
horizontal hops on Metal3 and Metal5 into the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 11 27 24 14 12 12

   * - Bus
     - Stations
     - Run
     - Repeaters
     - Wire, longest net (mm)
     - Layers
   * - tone (``tone_*`` to each band's ``tone_*``)
     - the top input register in the west strip at the tone pins, and the west station of band b in a 30 um column beside the band's west edge
     - up to about 1.5 mm from the input register to the outer bands' stations in a full cycle, then under 150 um from a station to its partition
     - 16, on the vertical runs
     - 78.99, 1.02
     - Metal1 to TopMetal1
   * - equalized tone (each band's ``eq_*`` to ``eq_*``)
     - the east station of band b in a 30 um column beside the band's east edge, and the top output register and merge in the east strip
     - under 150 um from a partition to its station, and short again to the pins, since each ``eq_data`` pin lies level with its partition pin
     - 252
     - 13.36, 0.68
     - Metal1 to Metal5
   * - error report reads (``err_*``)
     - the packer, held in a 400 um band of the east strip level with the middle of the four bands' ``err_`` pins, and the partition's own request and read-data flops, with no station between
     - up to about 2.1 mm from the packer to the outer bands in a full cycle, with 6.0 ns of budget outside the partition
     - 201, with trees on the shared ``err_addr``, ``err_arm`` and ``err_release``
     - 210.02, 2.75
     - Metal1 to TopMetal1
   * - register access (``acc_*``)
     - the access hub in the east strip beside the AHB slave, and the partition's request flops on its free clock
     - up to about 3.5 mm from the hub to ``u_band3``
     - 223, with trees on the shared ``acc_write``, ``acc_addr`` and ``acc_wdata``
     - 265.78, 2.30
     - Metal1 to TopMetal1
   * - clock (``clk``, ``hclk``)
     - none, since ``clk`` enters under the west strip and its tree reaches every partition's ``clk`` pin on the west edge, and ``hclk`` reaches the AHB slave at the north end of the east strip
     - about 4.7 mm from the south pin to the ``clk`` pin of ``u_band0``, measured along the axes
     - 10, the tree's buffers
     - 10.08, 2.46
     - Metal1 to TopMetal1
   * - reset (``rst_n``)
     - the two-stage synchronizer and its five further stages in the west strip, and each partition synchronizes both edges again
     - from the synchronizer to each partition's west ``rst_n`` pin, bounded at 10 ns, and across a channel to the east strip
     - 6
     - 4.02, 1.31
     - Metal1 to TopMetal1
   * - scan (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``)
     - none, since chains 0 to 7 enter at the south pins, pass one chain of band j/2 from its west edge and then a share of the top's ``clk`` flops, and chain 8 holds the ``hclk`` flops
     - about 4.7 mm for ``scan_en`` and ``test_mode`` from the south pins to the west edge of ``u_band0``, measured along the axes
     - 85, with trees on ``scan_en`` and ``test_mode`` within the fanout limit of 8
     - 47.56, 3.04
     - Metal1 to TopMetal1

The repeaters, the wire and the layers are those that the own bus plan
check measured on the final layout of ``make-signoff-13``. A repeater
splits a net, so the longest net is shorter than the longest run.

Only the reset, the test pins, the clock tree and the scan chains cross
between the strips, and they do it in the channels or along the south
edge, since no row lies under a partition.

Revision ties
-------------

The four tie cells of the ``REVISION`` field of ``ID``
(``u_ahb_slave.u_revision.u_bit0`` to ``u_bit3``) stand side by side on
the row of the gates of the AHB slave's read multiplexer that they feed,
fixed at the middle of those gates in the place stage (3,023.5 to 3,029.3
um east, 3,617.5 um north, at the south end of the slave, in the final
layout of ``make-signoff-13``). Repair leaves
them and their nets as the synthesis wrote them, so a later change of the
metal alone moves one multiplexer input to a tie-high cell with a wire of
a few microns.

Feedthroughs
------------

There are none. A partition's ports serve its own band, and every bus
that reaches another band runs in a strip. The access and report buses
fan out to the four east edges from the east strip, and the tone bus to
the four west edges from the west strip.

Antenna protection
------------------

Every bus ends on a partition pin, so each of these nets is half in the
top and half in a partition. The top's antenna repair works from the
antenna figures of the partition's abstract, as in *Antenna protection*
of *Kowmung-FEQ bus plan*, and the route stage puts a diode of its own
beside each partition pin whose gates join above the pin's layer or that
hands the top 1 um2 or more of partition metal before the partition's
gates or driver do. In the derivative these are 14 pins of each
partition, 56 diodes over the four (route stage of ``make-signoff-13``,
whose top is the routed 3.1 top).
Every net across a partition edge is also judged flat, the top's routing
together with the partition's, at 90% of the kit's limit.

What the layout keeps to
------------------------

The routed top keeps to these rules, which the own bus plan check of the
derivative measures:

* the west stations in the west strip and the east stations in the east
  strip, each no more than half a channel north or south of its band
* the top input register within 150 um of the span of the tone pins
* the merge, packer, access hub and AHB slave in the east strip, the AHB
  slave in the north half
* no cell of the top inside a partition, and no wire of the top on
  Metal1 to Metal5 more than 2 um inside one
* every pin on its edge, and the tone pins in the middle third of the
  west edge

The station columns, the input register's column and the packer's band
are placement regions of the floorplan, so the placer can't pull the
outer bands' stations toward the tone pins or the packer toward one
pair of bands.

The merge, the output register and the access hub have no region. Global
placement can leave one of their cells in the west strip when the reset
and scan enable trees pulled it over the stack, as it did with
``u_merge.eq_data[29]`` and ``u_hub.ahb_rdata[1]`` on the release layout,
so that the bus crosses the stack twice. The place stage therefore sends
every cell of ``u_merge``, ``u_report``, ``u_hub`` and ``u_ahb_slave``
that it finds in the west strip to the east strip, together with the
gates there whose loads all lie in those units. The check names the first
cell that it finds away from its strip.
