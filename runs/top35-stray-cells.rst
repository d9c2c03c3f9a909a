35b top: stray cells over the stack
====================================

Global placement of ``kowmung_feq_35b`` stops at an overflow of about
0.09, and 463 cells then still stand over the partitions' column, where no
row lies: 354 buffers of the placer's own timing repair and 109 gates and
flops. The place stage takes the buffers out and moves the 109 others to
the middle of their neighbours in the strip that holds most of them. The
runs below tried to keep the cells off the column in global placement
instead, and were judged at the place and clock stages.

Every run started from the same floorplan database, with the flow of the
working tree and the partition views of ``make-signoff-7``, on 4 threads.
The release flow's run gave the release databases byte for byte. Setup
slack is from each stage's log (slow corner, placement parasitics, ideal
clocks at the place stage). The report reads are the worst path through
the partitions' ``err_rdata`` and ``err_rvalid`` pins into the packer.
Overflow is the global route of the clock database with the level's
layer adjustments. Spare reach counts the logic cells of the clock
database farther than 200 um from a spare.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the global stage
     - Cells over the stack after it
     - Moved by the place stage
     - Setup, place / clock (ns)
     - Report reads, place / clock (ns)
     - Edges over capacity
     - Cells beyond 200 um
   * - ``stray-base``
     - none (release flow)
     - 463
     - 109
     - -3.066 / +0.385
     - -1.161 / +1.189
     - 2
     - 85, up to 259.6 um
   * - ``stray-blockage-hard``
     - hard placement blockage over the column, core height
     - 463
     - 109
     - -2.346 / -0.833
     - -0.359 / +0.750
     - 3
     - 84
   * - ``stray-blockage-soft``
     - the same blockage, soft
     - 463
     - 109
     - -1.162 / +0.224
     - -1.162 / +1.291
     - 2
     - 72
   * - ``stray-overflow-0.05``
     - ``-overflow 0.05`` on both placements
     - 395
     - 94
     - -4.235 / -1.049
     - -4.235 / +0.913
     - 23
     - 0
   * - ``stray-overflow-0.03``
     - ``-overflow 0.03`` on both placements
     - 246
     - 44
     - -11.192 / -5.661
     - -2.907 / -1.570
     - 1,731
     - 70
   * - ``stray-density-0.70``
     - ``-density 0.70``
     - 324
     - place stage stopped: one stray has no neighbour in a strip
     -
     -
     -
     -
   * - ``stray-no-repair``
     - ``-keep_resize_below_overflow 0``
     - 234, of them 93 ``a22oi`` and 20 flops
     - 223
     - -12.467 / -3.356
     - -1.590 / +0.042
     - not routed (the global route stopped)
     - 0

The blockages change nothing in global placement. Its component places
are the same as without them, because the placer already counts a
region without rows as full. Their effect in the later stages, where
repair and legalization see them, is of the size of the noise between
runs. A lower overflow target keeps more cells off the column, but it
spreads the strips' logic and cost 1.4 to 6 ns of clock-stage slack and,
at 0.03, the routing capacity. Without the placer's own repair, the
buffers stay out but more gates and flops stop over the column, and
timing is far worse.

The move in the place stage is kept, since no change at the cause left
fewer cells over the column without a larger loss of slack or routing
room.

What was not checked
--------------------

Each setting ran once, with one seed. The clock stage's slack moves by
more than 1 ns between runs that differ only in the later stages, so the
differences of under about 1.5 ns in the table do not rank the settings.
The runs were not routed in detail.

Bus plan and spare cover
------------------------

The same place stage now also brings back the east units' cells that
global placement left in the west strip, and the spare islands keep off
the column and join the fences (``runs/top35-spares.rst``). Those
changes alone already move the clock stage's setup slack, as the rebuilt
layout (``top35-rebuild``) and the two runs with one change each show:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Setup, place / clock (ns)
     - Worst endpoint at the clock stage
   * - ``stray-base``
     - release
     - -3.066 / +0.385
     - none failing
   * - ``stray-spares-only``
     - spare islands off the column and in the fences
     - +0.885 / -2.121
     - ``u_merge.eq_data[107]`` ``RESET_B`` from ``test_mode``
   * - ``stray-east-only``
     - the east units brought back
     - -3.279 / -4.112
     - ``u_merge.eq_data[106]`` ``RESET_B`` from ``test_mode``
   * - ``top35-rebuild``
     - both
     - -3.289 / -3.000
     - ``u_report.credits[1]`` ``RESET_B`` from ``test_mode``

In every failing run the clock stage's worst path is the recovery check
from ``test_mode`` to the reset of the east strip's flops, a run of about
5.6 mm from the south pin through some 80 buffers. The route stage's
repair closes it on ``top35-rebuild`` (+0.387 ns after repair, +0.695 ns
on the extracted wires).
