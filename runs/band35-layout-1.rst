First layout of the 35b partition
=================================

The first complete RTL of ``feq_band_35b`` (commit cf49e0a) went through
the partition's flow in one pass, ``make gds-feq_band_35b
views-feq_band_35b images-feq_band_35b THREADS=6``, in under a minute of
layout. No setting was changed between the stages, and each stage below
is that one run.

Floorplan
---------

The floorplan sizes the core from the synthesized cell area as in 17a and
finds the three stores by their instances in the store
(``u_store.u_tap_store0.u_macro``, ``u_store.u_tap_store1.u_macro``,
``u_store.u_error_store.u_macro``):

.. code-block:: text

   floorplan: cells 234540 um2 (scan adds 30482), macros 1247213 um2, core 2441.76 x 1220.94 um
   floorplan: 48 pins err_* on the right edge from 601.6 to 642.0 um
   floorplan: 70 pins acc_* on the right edge from 642.8 to 701.6 um
   floorplan: 34 pins eq_* on the right edge from 572.2 to 600.8 um
   floorplan: 66 pins tone_* on the left edge from 594.1 to 649.5 um
   floorplan: 8 pins clk rst_n test_mode scan_en scan_in* scan_out* on the left edge from 586.5 to 593.2 um

The two tap stores stand side by side along the north edge, 20 um apart
and 1,588.96 um in all, in R0 with their pins facing south. The error
store stands in the south-east corner in MX, pins facing north. The die
is 2,461.92 x 1,243.62 um (ratio 1.98).

Pins are placed by edge and group, each group in one run with its bits in
order from south to north, at two Metal3 tracks (0.84 um) a pin. The
report group (``err_*``) is centred on the east edge at 621.8 um, half the
die's height, so that in a stack of partitions in R0 the report pins of
``u_band0`` and ``u_band3`` are equally far from the middle of the top's
east strip. The access group lies north of it and the equalized tones
south of it. On the west edge the tone bus is centred, with the clock,
reset and test pins below it. The order from south to north, in um at
the pins' centres:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, south to north
     - From (um)
     - To (um)
   * - east
     - ``eq_data[0]`` to ``[31]``, ``eq_first``, ``eq_valid``
     - 572.46
     - 600.18
   * - east
     - ``err_addr[0]`` to ``[10]``, ``err_arm``, ``err_full``, ``err_rdata[0]`` to ``[31]``, ``err_release``, ``err_req``, ``err_rvalid``
     - 601.86
     - 641.34
   * - east
     - ``acc_ack``, ``acc_addr[0]`` to ``[2]``, ``acc_rdata[0]`` to ``[31]``, ``acc_req``, ``acc_wdata[0]`` to ``[31]``, ``acc_write``
     - 643.02
     - 700.98
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``, ``scan_out[1]``, ``test_mode``
     - 586.74
     - 592.62
   * - west
     - ``tone_data[0]`` to ``[31]``, ``tone_lead``, ``tone_upper[0]`` to ``[31]``, ``tone_valid``
     - 594.30
     - 648.90

Placement
---------

The placed layout was judged before the clock tree was built. At the
slow corner, with scan flops, the two root clock gates, the 5% derates
and 0.3 ns of setup uncertainty, the worst path is the error store's
one-cycle read into its capture flops, at +1.135 ns, 11% of the period:

.. code-block:: text

   Startpoint: u_store.u_error_store.u_macro  Endpoint: u_store.err_rdata[14]$_DFF_P_  1.135 slack (MET)
   Startpoint: u_schedule.count[1]$_DFF_PP0_  Endpoint: u_datapath.gen_single.u_lane.im_re_high[27]$_DFF_P_  1.195 slack (MET)
   Startpoint: u_schedule.beat_lead$_DFF_PP0_  Endpoint: u_datapath.gen_single.u_lane.re_re_low[28]$_DFF_P_  1.220 slack (MET)

The tap-store reads, under their two-cycle exception, are far from
binding. On the final layout the worst capture of a tap store has
+8.224 ns at the slow corner. With the exception taken off in a session
of its own (``unset_path_exceptions -setup``) the same path fails by
-1.776 ns: 9.56 ns of clock-to-output, a buffer and two gates.

The placement picture (``doc/images/feq_band_35b_placed.png``) shows the
logic in the band between the tap stores and the south edge, west of the
error store. The west column beside the tap stores stays almost empty:
the input register (``u_schedule.tone``) stands about 850 um in from the
tone pins, beside the window that reads it, and each tone input crosses
that distance behind its port buffer (0.71 ns on ``tone_data[26]``, with
+3.270 ns left on the 5.0 ns budget). The output register, the access
registers and the report capture flops lie toward the east pins, and
the outputs keep +2.291 ns (``err_rdata[22]``). The global route left an
overflow of 18 after repair, which its reroute cleared, and the detailed
route ended with no marker. Nothing in the paths, the routes or the
picture called for a change, so the run went on to sign-off as it was.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack at slow (ns)
     - Hold slack, both corners (ns)
     - Note
   * - synthesis
     - -1.49
     -
     - estimate, ideal clocks and wire loads
   * - global placement
     - +1.195
     -
     - chains stitched, 1,050 flops each
   * - placement
     - +1.135
     -
     - spares placed: 22 islands
   * - clock tree
     - +1.265
     - 0.000
     - 491 clock buffers, latency 1.494 to 1.571 ns, skew 76 ps
   * - global route, repaired
     - +1.314
     - 0.000
     - overflow 18 before the reroute, 0 after
   * - route
     -
     -
     - 123 input diodes, 70 nets jumpered in two rounds, 0 markers
   * - extracted, ECO and final
     - +1.283
     - 0.000
     - the flow's extraction; 0 markers, 0 antenna violations

Spares and antennas
-------------------

The spare check on the place and final DEFs, run by hand as
``python3 scripts/spare_check.py TECH_LEF CELL_LEF place.def final.def``,
passed:

.. code-block:: text

   spares: 22 of 22 islands hold 4 inv, 2 buf, 2 nand, 2 nor, 1 and, 1 or, 1 xor, 1 mux, 1 aoi, 1 oai, 2 flop, 4 tielo, 1 tiehi
   spares: area 6,785.9 um2, 2.28% of the logic's 297,082.6 um2
   spares: 44 of 44 spare flops on chains
   spares: farthest logic cell load_slew4898 at (287.8, 591.6) um, 188.1 um from island 16 (limit 200 um)
   spares: feq_band_35b: PASS

The flat antenna check at 90% of the limits needs the top's DEF. Run on a
stand-in top that places one partition and joins each pin to nothing, so
that only the partition's own metal counts, it passed:

.. code-block:: text

   antenna: 226 nets across the edges, 123 gates
   antenna: worst ratio 169.21 of 200 on Metal3, gate u_band/input3370/A of n225
   antenna: PASS, worst ratio 169.21 of 200, every ratio within 90% of its limit

The worst is the buffer behind ``tone_valid``, whose gate joins the pin on
Metal4, so that its Metal3 piece holds no pin and no diode and the top's
wire can't add to it.

Not checked here
----------------

The floorplan check (``make check-floorplan-feq_band_35b``) has no targets
for the derivative yet and was not run. The flat antenna check with the
top's wiring waits for the top's layout.
