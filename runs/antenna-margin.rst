Antenna margin across the partition edges
=========================================

Every net across a partition edge joins the top's wiring to the
partition's, and ``own-antenna`` judges it flat, layer by layer, against
the kit's rules. Release 1.1 stood at 198.45 of the limit of 200, where a
later change of the metal alone could take a net over. The check now
fails a ratio above 90% of its limit (180 for the cumulative ratio of a
metal layer without diffusion), and the flow keeps every net across an
edge within that margin. The runs were made in a working tree of main at
commit 46815ec, which places the spare islands, each level rebuilt from
its synthesis in a build folder of its own.

Nets over 180
-------------

To list the ratios over the margin with the make-up of each piece, run
the check with ``--list``. On the release 1.1 top with the 1.0 partition:

.. code-block:: text

   antenna: 855 nets across the edges, 1373 gates
   antenna: worst ratio 198.45 of 200 on Metal3, gate u_band0/input3006/A of net549
   antenna: FAIL net549: u_band0/input3006/A on Metal3, ratio 198.45 over the margin of 180
   antenna:   cumulative ratio 198.45 of 200, piece of 35.50 um2 (top 6.20, u_band0 29.42), gates 0.1807 um2 (u_band0/input3006/A), diffusion 0.0000 um2, by layer Metal1 0.7, Metal2 1.3, Metal3 196.5
   antenna: FAIL net486: u_band1/input2975/A on Metal4, ratio 197.55 over the margin of 180
   antenna:   cumulative ratio 197.55 of 200, piece of 31.90 um2 (top 31.90), gates 0.3224 um2 (rebuffer487/A, u_band1/input2975/A), diffusion 0.0000 um2, by layer Metal1 2.8, Metal2 1.3, Metal3 94.4, Metal4 98.9
   antenna: FAIL _0207_: u_distributor.gen_station\[1\].gen_upper.upper\[26\]$_DFF_P_/SCD on Metal4, ratio 195.87 over the margin of 180
   antenna:   cumulative ratio 195.87 of 200, piece of 43.35 um2 (top 43.35), gates 0.2262 um2 (u_distributor.gen_station\[1\].gen_upper.upper\[26\]$_DFF_P_/SCD), diffusion 0.0000 um2, by layer Metal1 2.4, Metal2 0.6, Metal3 1.1, Metal4 191.7
   antenna: FAIL, worst ratio 198.45 of 200, 64 ratios over 90% of their limits, the margin kept for a later change of the metal alone

There are 64 ratios on 60 nets over 180, every one a cumulative ratio on
Metal3 to Metal5 of a piece without diffusion. The release 1.0 top has
the same nets and one more (``net478`` at 182.42). The nets are of two
kinds:

* On 43 nets the gate and all the metal of the piece are the top's: the
  rebuffers and station flops (scan inputs) on the partitions' nets, 39
  of them at 195.83 to 195.87 on Metal4.
* On 17 nets the gate is a partition's input buffer (0.1092 or 0.1807
  um2). The partition's own Metal3 between the pin and the buffer gives
  it an inside ratio of 31 to 192 (the abstract's
  ``ANTENNAMAXAREACAR``), and the top's wire at the pin adds the rest, on
  Metal3 itself or on the layers above.

Every one of the 17 gates joins at Metal3, the pin's layer, so neither
blind spot of the abstract (``runs/top-antenna.rst``) is behind them.
The pins where partition metal joins before the gates carry the top's
guard diodes.

.. csv-table:: Nets over 180 on the release 1.1 layouts, worst ratio of each
   :header: "Net", "Gate", "Layer", "Ratio", "Inside ratio (pin)"

   "``net549``", "``u_band0/input3006/A``", "Metal3", "198.45", "164.0 (``err_req``)"
   "``net486``", "``u_band1/input2975/A``", "Metal4", "197.55", "31.1 (``acc_wdata[22]``)"
   "``_0207_``", "``u_distributor.gen_station[1].gen_upper.upper[26]$_DFF_P_/SCD``", "Metal4", "195.87", ""
   "``_0309_``", "``u_distributor.gen_station[1].gen_upper.upper[5]$_DFF_P_/SCD``", "Metal4", "195.87", ""
   "``_0314_``", "``rebuffer318/A``", "Metal4", "195.86", ""
   "``_0346_``", "``rebuffer357/A``", "Metal4", "195.84", ""
   "``_0327_``", "``rebuffer338/A``", "Metal4", "195.84", ""
   "``_0005_``", "``rebuffer240/A``", "Metal4", "195.84", ""
   "``_0017_``", "``rebuffer259/A``", "Metal4", "195.84", ""
   "``_0019_``", "``rebuffer261/A``", "Metal4", "195.84", ""
   "``_0029_``", "``rebuffer269/A``", "Metal4", "195.84", ""
   "``_0032_``", "``rebuffer272/A``", "Metal4", "195.84", ""
   "``_0083_``", "``rebuffer290/A``", "Metal4", "195.84", ""
   "``_0084_``", "``rebuffer291/A``", "Metal4", "195.84", ""
   "``_0100_``", "``rebuffer307/A``", "Metal4", "195.84", ""
   "``_0213_``", "``rebuffer1179/A``", "Metal4", "195.84", ""
   "``_0322_``", "``rebuffer333/A``", "Metal4", "195.84", ""
   "``_0386_``", "``rebuffer365/A``", "Metal4", "195.84", ""
   "``_0010_``", "``rebuffer252/A``", "Metal4", "195.84", ""
   "``_0016_``", "``rebuffer258/A``", "Metal4", "195.84", ""
   "``_0023_``", "``rebuffer265/A``", "Metal4", "195.84", ""
   "``_0024_``", "``rebuffer1644/A``", "Metal4", "195.84", ""
   "``_0087_``", "``rebuffer294/A``", "Metal4", "195.84", ""
   "``_0208_``", "``rebuffer310/A``", "Metal4", "195.84", ""
   "``_0329_``", "``rebuffer340/A``", "Metal4", "195.84", ""
   "``_0333_``", "``rebuffer344/A``", "Metal4", "195.84", ""
   "``_0341_``", "``rebuffer352/A``", "Metal4", "195.84", ""
   "``_0344_``", "``rebuffer355/A``", "Metal4", "195.84", ""
   "``_0412_``", "``rebuffer1651/A``", "Metal4", "195.84", ""
   "``_0022_``", "``rebuffer264/A``", "Metal4", "195.84", ""
   "``_0030_``", "``rebuffer270/A``", "Metal4", "195.84", ""
   "``_0318_``", "``rebuffer329/A``", "Metal4", "195.84", ""
   "``_0334_``", "``rebuffer345/A``", "Metal4", "195.84", ""
   "``_0093_``", "``rebuffer300/A``", "Metal4", "195.84", ""
   "``_0007_``", "``rebuffer249/A``", "Metal4", "195.83", ""
   "``_0013_``", "``rebuffer255/A``", "Metal4", "195.83", ""
   "``_0033_``", "``rebuffer273/A``", "Metal4", "195.83", ""
   "``_0034_``", "``rebuffer274/A``", "Metal4", "195.83", ""
   "``_0089_``", "``rebuffer296/A``", "Metal4", "195.83", ""
   "``_0347_``", "``rebuffer358/A``", "Metal4", "195.83", ""
   "``_0411_``", "``rebuffer390/A``", "Metal4", "195.83", ""
   "``net457``", "``u_band3/input2965/A``", "Metal4", "195.73", "63.3 (``acc_wdata[13]``)"
   "``net537``", "``u_band3/input2992/A``", "Metal3", "195.29", "191.8 (``acc_wdata[9]``)"
   "``_0009_``", "``rebuffer251/A``", "Metal4", "194.76", ""
   "``_0383_``", "``rebuffer362/A``", "Metal4", "194.54", ""
   "``u_hub.acc_wdata[1]``", "``u_band0/input2972/A``", "Metal3", "193.14", "140.6 (``acc_wdata[1]``)"
   "``u_hub.acc_wdata[15]``", "``u_band0/input2967/A``", "Metal4", "192.44", "171.7 (``acc_wdata[15]``)"
   "``_0080_``", "``rebuffer287/A``", "Metal4", "190.99", ""
   "``net553``", "``u_band0/input2994/A``", "Metal4", "190.33", "176.2 (``err_addr[0]``)"
   "``u_distributor.gen_station[1].lane[12]``", "``u_band1/input3013/A``", "Metal4", "190.29", "110.6 (``tone_data[12]``)"
   "``u_hub.acc_wdata[5]``", "``u_band0/input2988/A``", "Metal4", "188.97", "144.2 (``acc_wdata[5]``)"
   "``net527``", "``rebuffer529/A``", "Metal5", "188.90", ""
   "``net224``", "``u_band2/input3008/A``", "Metal4", "187.58", "82.7 (``scan_in[0]``)"
   "``u_distributor.gen_station[0].gen_upper.upper[28]``", "``u_band0/input3063/A``", "Metal3", "185.41", "146.1 (``tone_upper[28]``)"
   "``net476``", "``u_band1/input2972/A``", "Metal3", "184.64", "140.6 (``acc_wdata[1]``)"
   "``net442``", "``u_band3/input2960/A``", "Metal4", "183.96", "149.7 (``acc_req``)"
   "``u_hub.acc_wdata[14]``", "``u_band0/input2966/A``", "Metal4", "183.78", "145.8 (``acc_wdata[14]``)"
   "``net1961``", "``u_band3/input2967/A``", "Metal5", "182.36", "171.7 (``acc_wdata[15]``)"
   "``u_distributor.gen_station[2].lane[3]``", "``u_band2/input3035/A``", "Metal3", "180.85", "158.7 (``tone_data[3]``)"
   "``net2221``", "``u_band2/input3001/A``", "Metal3", "180.12", "123.4 (``err_addr[7]``)"

Cause
-----

The route stage repairs antennas on the global routes with
``-ratio_margin 10``, which holds every ratio to 180 as the global routes
foretell it. The detailed wires come out longer, and the detailed route's
own cure at the end of the route only brings a ratio back under the
limit: it bridges a wire to a higher layer just under 200, at 195.84 on
most of the top's nets. The router's own check reads these nets as the
flat check does (``net559`` at 198.98 on Metal3 and 199.90 on Metal4 in
both, in the rebuild with the repair to the margin below), so the margin
is lost at the detailed route, at both levels. Inside the 1.0 partition the same cure left
``acc_wdata[9]`` at 191.8 before the top added any metal.

The partition's inputs have a second cause. Their inside ratio uses up
most of the margin before the top is routed, and the top can only shorten
its own share. With the top's detailed routes repaired to the margin,
``err_req`` (164.0 inside) stayed at 199.90 and ``err_addr[2]`` at 193.82.

Fix
---

#. The route stage of both levels repairs antennas again after the
   detailed route, with the same margin of 10%, and routes the repair in
   detail. The routed ECO stage does the same after its route.
#. The partition's route settings put a diode (``sg13g2_antennanp``,
   2.0154 um2 of diffusion) behind each of its 122 inputs, at the pin,
   before the global route. Legalized, the diodes stand within 22 um of
   their pins, and the router joins each at Metal3, so the abstract
   gives every input ``ANTENNADIFFAREA 2.0154 LAYER Metal3``. From the
   pin's layer up, a partition input's piece then holds diffusion, and
   its cumulative limit is above 40,000.
#. The top's guard leaves out a pin whose diffusion joins at the pin's
   own layer. With the partition's diodes in place it guarded 23 pins, of
   which the 3 inputs whose gates join on Metal4 (``acc_wdata[9]``,
   ``tone_data[15]``, ``tone_valid``) drop out. The 20 outputs whose
   driver joins above Metal3 behind 1 um2 or more of partition metal keep
   their diodes.

Each part was judged on its own by rebuilding both levels from the
partition's route stage. In this run the top's detailed route cured 207
nets over the limit in its first pass, and the repair to the margin then
found 87 nets within 10% of it:

.. code-block:: text

   [INFO GRT-0012] Found 207 antenna violations.
   [INFO GRT-0302] Inserted 222 jumpers for 207 nets.
   ...
   [INFO GRT-0012] Found 87 antenna violations.
   [INFO GRT-0302] Inserted 91 jumpers for 87 nets.
   [INFO GRT-0012] Found 4 antenna violations.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   route: 0 antenna violations

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Flow at 46815ec
     - Repair to the margin
     - Partition diodes, new guard
     - Both, old guard
     - Both, new guard (this run)
   * - own check, worst ratio of 200
     - 198.45
     - 199.90
     - 199.90
     - 195.87
     - 177.81
     - 179.91
   * - ratios over 180 (nets)
     - 64 (60)
     - 82 (76)
     - 3 (2)
     - 62 (61)
     - 0
     - 0
   * - diodes in each partition, placed by the flow and by the router
     - 0, 2
     - 0, 1
     - 0, 1
     - 122, 0
     - 122, 0
     - 122, 0
   * - diodes at the top: guarded pins, their diodes, the router's
     - 45, 180, 3
     - 31, 124, 4
     - 31, 124, 8
     - 20, 80, 4
     - 23, 92, 6
     - 20, 80, 8
   * - diodes in the block
     - 191
     - 132
     - 136
     - 572
     - 586
     - 576
   * - setup slack at slow, the flow's extraction, partition and top (ns)
     - 
     - +1.228, +2.438
     - +1.228, +2.438
     - not kept
     - +1.246, +2.417
     - +1.246, +2.446
   * - sign-off antenna check, partition and top
     - PASS, PASS
     - not run
     - not run
     - not run
     - not run
     - PASS, PASS

The worst ratio of this run is that of a top rebuffer:

.. code-block:: text

   antenna: 867 nets across the edges, 1395 gates
   antenna: worst ratio 179.91 of 200 on Metal4, gate rebuffer494/A of net493
   antenna: PASS, worst ratio 179.91 of 200, every ratio within 90% of its limit

On this run's layouts the sign-off's antenna check passed at both levels
(``--only antenna``, ``--out build/signoff-ant-band`` and
``build/signoff-ant-top``, 16 s and 17 s), with ``0 nets break an
antenna rule`` and the note that nothing fails under the pending row
``kowmung_feq:antenna``. That row stays, because the check still reads
the partition through its abstract. The diodes add 664 um2 of cells to
each partition, and the finished layouts of both levels kept no negative
setup or hold slack.

The check
---------

A ratio above 90% of its limit now fails ``own-antenna``, and one above
the limit fails it as before. On the released 1.1 layouts
(``make own-antenna OWN_TOP_RUN=kowmung_feq_eco1
OWN_BAND_RUN=feq_band_eco1``) it fails with the 64 ratios above.
``make test-own-checks`` now also gives it a hand-written top and block
of one net (``tests/cases/own/margin_top.def``, ``margin_block.def``),
which the check before this change passed. Run alone, the case was
refused:

.. code-block:: text

   test: antenna with a partition input at 190 of 200
   antenna: FAIL, worst ratio 190.65 of 200, 1 ratios over 90% of their limits, the margin kept for a later change of the metal alone
   test: antenna with a partition input at 190 of 200: refused as expected

With the diodes beside the partition pins taken off their nets
(``unguarded.sed``), this run's top still fails on two ratios over the
limit (722.30 on Metal3 at ``rebuffer341/A``), and with the partition's
input diodes taken off theirs, 81 ratios are over it.

Not checked
-----------

* The released layouts were not rebuilt, and they fail ``own-antenna``
  until they are. The release 1.1 ECO stage (``flow/kowmung_feq/eco1.tcl``)
  routes with the detailed route's own cure and has no repair to the
  margin.
* Neither level had a whole sign-off run, and the sign-off's antenna
  check ran only on this run's layouts. ``make test-own-checks`` was not
  run as a whole. Its two antenna cases ran alone on this run's layouts,
  and both were refused.
* The top's worst ratio is 179.91, since the router repairs to the same
  180 that the check holds. A difference in how the two count a piece
  would fail the check.
* The partition's abstract gives its inputs an ``ANTENNAMAXAREACAR`` of up
  to 297.5 (``err_arm``), counted without the diode's diffusion, since the
  partition's router now leaves longer Metal3 on inputs behind a diode.
  The router and the sign-off's check passed with these figures, and the
  flat check counts the diffusion.
* Nets inside a partition that reach no pin are judged by the router's
  check alone, and the kit's KLayout antenna deck was not run.
