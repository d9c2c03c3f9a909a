35b top: placement
==================

The first layouts of ``kowmung_feq_35b`` ran on the partition's views of
its first finished layout (commit cf49e0a of the partition RTL), and the
last on those of the merged RTL, on 6
threads, and were judged at the place stage before routing: slow corner,
scan flops swapped in, the stations' clock gates of the RTL, 5% derates
and 0.3 ns of setup uncertainty, ideal clocks, placement parasitics.

Scan outputs
------------

The first place stage missed by 0.627 ns on the functional path to a scan
output:

.. code-block:: text

   Startpoint: u_report.storage[6][21]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[3] (output port clocked by clk)
     1    0.592    0.134    0.306    3.754 ^ output1907/X (sg13g2_buf_16)
                   2.992    1.573    5.327 ^ scan_out[3] (out)
                                     4.700   data required time
                                    -0.627   slack (VIOLATED)

The floorplan had put ``scan_out[7:0]`` under the west strip beside
``scan_in``, but the chains are stitched by location after the first
global placement, and six of the eight ended in the east strip, most of
them in the packer. The port buffer then drove a wire of about 3 mm to
the south-west corner, estimated straight through ``u_band3``, where no
row can take a repeater.

The place stage now moves each scan output of ``clk`` to the south edge
below the last flop of its chain, puts its port buffer beside the pin and
removes the 48 buffers that served only the old run, so that repair
builds the run again inside the strip. The same layout then placed with
+0.276 ns, and the worst endpoint became the report's ``err_data``
outputs.

.. code-block:: text

   place: 8 scan outputs moved below their chains' last flops, 48 buffers taken off their runs
   place: worst setup slack 0.276 ns, total negative slack 0.000 ns

The recovery paths from ``test_mode`` and ``rst_n`` into the east strip's
reset pins also cross from the west strip, with an estimate through a
partition (1.9 ns on one wire). They are timed only because the flow
leaves the test pins free. In sign-off ``test_mode`` is held in both
modes. Once the scan outputs had moved, the worst recovery path of the
placed layout had 1.42 ns.

Packer
------

The top RTL of commit b93cb8c (2,680 cells with the four partitions) was
placed three ways, and each was routed globally. The packer's region is a
band of the east strip east of the station columns, centred on the mean
height of the four bands' ``err_`` pins (2,564 um, level with the channel
between ``u_band1`` and ``u_band2``).

.. list-table::
   :header-rows: 1

   * - Packer
     - Place WNS (ns)
     - Worst report read, ``u_band*/err_*`` to the packer (ns)
     - Clock stage WNS (ns)
     - Global route congestion entries
   * - region 400 um tall
     - +0.776
     - +3.76
     - +0.881
     - 5
   * - region 150 um tall
     - +0.773
     - +3.25
     - -0.275
     - 2
   * - no region
     - +0.128
     - +3.44
     - +0.595
     - 2

Without a region the placer spreads the packer over 2,260 to 3,084 um,
pulled north by the hub. The 400 um region keeps the report reads of the
outer bands best and is kept. Its cells gather at the region's north and
south edges, toward the two pairs of bands, and the few congestion
entries of the first global route lie there (capacity 13 to 19 tracks,
usage one over); the repair's incremental route cleared them, and the
route stage ended with 0 markers and 0 antenna violations.

.. code-block:: text

   global_route: worst setup slack 1.481 ns, total negative slack 0.000 ns
   repaired: worst setup slack 1.099 ns, total negative slack 0.000 ns
   extracted: worst setup slack 1.176 ns, total negative slack 0.000 ns
   route: 84 antenna diodes placed beside 21 pins of each partition, 0 tie nets kept as they are

Cells over the partitions
-------------------------

The partition's views of the merged RTL (the same pins and outline) and
the top's synthesis against them (2,667 cells) gave a global placement of
-44.932 ns and a place stage of -10.907 ns, on the report reads into the
packer:

.. code-block:: text

     5    0.859    5.344    5.962    4.448 ^ u_band2/err_rvalid (feq_band_35b)
     8    1.865    9.393    4.908    9.356 ^ rebuffer1446/X (sg13g2_buf_1)
     8    1.182    7.283    7.131   16.487 ^ rebuffer1453/X (sg13g2_buf_1)

Global placement stops at an overflow of about a tenth (0.0935 here), and
with the partitions taking most of the core it left 435 of 4,372 cells
over the stack, 367 of them in its east half. The buffers on that path
stood at x = 1,092 to 2,994 um, over ``u_band2``, and legalization later
put the packer's gates in the nearest rows, some in the west strip (a
gate of ``u_report.storage[2][30]`` at 470.9 um).

The place stage now first takes out every buffer but the ports' own (2,095),
moves each cell left over the stack to the middle of its neighbours in
the strip that holds most of them (93 cells once the buffers were out),
and repairs again before its own repairs. The fenced cells stay in their
regions.

.. list-table::
   :header-rows: 1

   * - Stage (ns)
     - Before
     - After
   * - place
     - -10.907
     - +0.565
   * - clock
     - -1.168
     - +0.784
   * - global route, repaired
     - +0.098
     - +1.607
   * - extracted
     - +0.792
     - +2.066

The first sign-off of that layout found ``hwrite`` without a port buffer:
its buffer had a repair's name, and the rule then kept only buffers named
as the ports' own. The stage now keeps every buffer on a port's net. On
the signed-off partition (spare cover of 160 um, commit a5c0973) global
placement read -79.972 ns with 2,326 buffers and 101 cells to bring back,
and the stages then read +0.331 ns placed, +0.889 ns after the tree and
+2.113 ns extracted.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 3,430.1 x 5,129.5 um, 17.59 mm2
   * - strips
     - 463.7 and 464.2 um
   * - spare islands
     - 170, 2,040 cells, the whole strips within 180 um
   * - revision ties
     - side by side at (3,049.9, 3,897.2) um, beside the 4 gates they feed
   * - access hub
     - centred at 3,816 um, level with the south edge of ``u_band0``
   * - packer
     - 2,366 to 2,759 um, its region
   * - AHB slave
     - 3,844 to 4,589 um, the north end of the east strip
   * - antenna diodes
     - 56, beside 14 pins of each partition; flat worst ratio 167.53 of 200, within 90% of the limit

The figures of this table are those of the last layout. Not judged
here: hold, which the clock stage repairs, and the flat timing of the
port budgets, which the own checks measure on sign-off runs.
