Kowmung-FEQ port budgets
========================

Every port of the partition ``feq_band`` is driven or taken by a flop of
the top within one cycle of ``clk`` (10 ns). The cycle is shared between
the partition and the top, and each side is closed alone against its share.
A budget is the part of the cycle given to the outside, as a port delay in
the partition's constraints. Port delays count from the mean clock arrival
at the partition's registers (``at_mean_arrival clk``), so that they follow
the clock tree once it is built.

Figures
-------

The figures below are slow-corner values of the kit's Liberty (1.08 V,
125 C) at the slews and loads of a built tree, and with the 5% late derate
of the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup uncertainty
     - 0.3 ns
   * - clock-to-output of a scan flop (``sg13g2_sdfrbpq_1``)
     - 0.5 ns
   * - port buffer and the wire to the flop inside the partition
     - 0.4 ns
   * - setup time of a scan flop
     - 0.4 ns
   * - insertion delay of a root clock gate (``sg13g2_slgcp_1``)
     - 0.4 ns
   * - buffered wire, as the top's placement builds it
     - 0.5 ns per mm

Most of the partition's registers sit behind one of its two root clock
gates, so the mean arrival lies one gate delay after the free-running
branch. The input register, the request flops of ``acc_`` and ``err_``, and
the control and status registers are on that free branch. They are clocked
0.4 ns before the mean, which you must take from the inside share of every
input that they capture. The output register and the registers of the
access and report paths are behind the gates and are clocked at about the
mean.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Budget in (ns)
     - Budget out (ns)
     - Derivation
   * - ``tone_valid``, ``tone_lead``, ``tone_data``, ``tone_upper``
     - west
     - 5.0
     -
     - The west station stands beside the band's west edge, and its clock-to-output, one buffer and under 150 um of wire take about 1.0 ns of the 5.0 ns. Inside, the partition input register on the free branch leaves 10 - 5.0 - 0.3 - 0.4 (gate) = 4.3 ns for 0.8 ns of buffer, wire and setup.
   * - ``eq_valid``, ``eq_first``, ``eq_data``
     - east
     -
     - 5.0
     - The partition output register is behind the pipeline gate, at the mean, and leaves 10 - 5.0 - 0.3 = 4.7 ns for 0.9 ns of clock-to-output and port buffer. Outside, the east station beside the east edge needs about 1.3 ns of the 5.0 ns for wire, buffer and setup.
   * - ``acc_req``, ``acc_write``, ``acc_addr``, ``acc_wdata``, ``err_arm``, ``err_release``, ``err_req``, ``err_addr``
     - east
     - 6.0
     -
     - The hub and the packer lie in the east strip, up to 1.7 mm of wire from the band's east edge, so clock-to-output and buffered wire take 1.4 ns of the 6.0 ns. Inside, the request flops on the free branch leave 10 - 6.0 - 0.3 - 0.4 (gate) = 3.3 ns for 0.8 ns.
   * - ``acc_ack``, ``acc_rdata``, ``err_full``, ``err_rvalid``, ``err_rdata``
     - east
     -
     - 6.0
     - The same wires back to the hub and the packer, with setup, take 1.3 ns of the 6.0 ns. Inside, the registers behind the store gate leave 10 - 6.0 - 0.3 = 3.7 ns for 0.9 ns of clock-to-output and port buffer.
   * - ``scan_in``, ``scan_out``
     - west
     - 5.0
     - 5.0
     - Scan shifts at 40 ns, and at 10 ns these paths are the ones above, one flop and one buffer on each side.
   * - ``test_mode``, ``scan_en``
     - west
     - 2.5
     -
     - Both settle before the first clock of each mode, so the top gives them no delay at its south pins. Its buffered wire to the west edge of ``u_band0``, the farthest band, is up to 4.4 mm long and takes about 2.2 ns of the 2.5 ns. Inside, the buffer trees that reach every reset and scan enable pin have 10 - 2.5 - 0.3 - 0.4 (gate) = 6.8 ns.
   * - ``rst_n``
     - west
     - 0.0, bounded by 10.0
     -
     - The top's synchronized reset is synchronized again on both edges inside, so it is bounded by ``set_max_delay -ignore_clock_latency`` and has no hold check.

At the top, the partition is timed by its own timing model, which holds the
partition's internal latency and the inside shares above. The top's own
budgets at its pins are those of the sign-off limits: ``tone_*`` 4.5 ns in,
``eq_*`` 5.0 ns out, ``err_*`` 4.0 ns both ways on ``clk``, and the AHB
ports 9.0 ns both ways on ``hclk``.

Clock arrival at the partitions
-------------------------------

The top's tree reaches each partition's ``clk`` pin one insertion delay
ahead of the top's own registers, so that the partition's registers and
the top's flops on its ports see about the same edge. The insertion delay
is the partition's internal clock latency in its timing view
(``max_clock_tree_path`` of ``clk``), which the tree builder takes as the
delay of that sink. The top's tree is one general tree over every sink of
``clk``. A tree from a placed trunk was tried and not kept (run
``top-clock-plan``).

Run ``make-signoff-12`` did not print the clock report of this top, so
the arrival at each partition's ``clk`` pin and at the west and east
stations was not measured on the release 2.1.1 layouts. You print these
figures for a layout with ``make clock-report``, which reads the clock
stage's database, or a sign-off run's layout and parasitics when you give
``CLOCK_LAYOUT`` (its ``layout/final.def``) and ``CLOCK_PARASITICS`` (its
``parasitics`` folder).

The partition's timing model of ``make-signoff-5`` gives its insertion
delay at the slow corner as 1.25 to 1.37 ns, earliest to latest, at an
ideal input slew. ``own-timing`` takes the mean clock arrival at each
partition's registers at the slow corner, with the 5% derates and midway
between the early and the late arrival, and counts the shares of the next
section from it (``make-signoff-12``):

.. list-table::
   :header-rows: 1

   * - Partition
     - Mean arrival at its registers, slow (ns)
   * - ``u_band0``
     - 2.812
   * - ``u_band1``
     - 2.804
   * - ``u_band2``
     - 2.813
   * - ``u_band3``
     - 2.854

The four means lie within 50 ps of each other. The top's sign-off puts
the mean arrival at the top's own registers at 2.803 ns at the slow
corner, with a skew of 513 ps among them, and at 1.170 ns at the fast
corner (``make-signoff-12``). It gives no skew figure at the fast corner,
so the spread there was not measured.

Flat timing against the budgets
-------------------------------

Each level is closed alone, so no run of the flow times a path that
crosses a partition port from flop to flop. The flat timing of the top
with all four partitions does, with each level's netlist and extracted
parasitics, in both modes at the slow and fast corners. You run it with
``make own-timing``, which prints the shares below from the ``func`` mode
at the slow corner. It fails on any negative slack, and on any share of
the top that exceeds its budget at any partition, with a ``FAIL`` line
that names the group, the partition, the share and the budget. It takes
the port groups and their budgets from the table under Budgets above, so
a budget changed there is judged in the next run. The scan, test and reset
rows have no group, since the flat run doesn't judge them against a share.

For an input group, the top's share is the arrival at the partition pin,
counted from the mean clock arrival at that partition's registers. The
partition's share is the rest of the cycle, less the setup uncertainty,
that its capturing register does not leave unused. For an output group
the two swap. The allowance is the partition's part of the cycle, 10 ns
less the budget and the 0.3 ns of uncertainty. Each figure is the largest
share, or the smallest slack, over the four partitions, with the
partition that sets it.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget (ns)
     - Top uses (ns)
     - Allowance (ns)
     - Partition uses (ns)
     - Flat setup slack (ns)
     - Flat hold slack (ns)
   * - ``tone_*`` in
     - 5.0
     - 1.62 (``u_band3``)
     - 4.7
     - 0.50 (``u_band3``)
     - 7.58
     - 0.56
   * - ``acc_*`` in
     - 6.0
     - 4.34 (``u_band3``)
     - 3.7
     - 0.54 (``u_band1``)
     - 4.82
     - 1.44
   * - ``err_*`` in
     - 6.0
     - 3.10 (``u_band3``)
     - 3.7
     - 0.52 (``u_band3``)
     - 6.08
     - 1.33
   * - ``eq_*`` out
     - 5.0
     - 1.59 (``u_band3``)
     - 4.7
     - 1.61 (``u_band2``)
     - 6.53
     - 0.71
   * - ``acc_ack``, ``acc_rdata`` out
     - 6.0
     - 4.73 (``u_band2``)
     - 3.7
     - 1.21 (``u_band0``)
     - 3.82
     - 0.77
   * - ``err_full``, ``err_rvalid``, ``err_rdata`` out
     - 6.0
     - 5.08 (``u_band3``)
     - 3.7
     - 1.34 (``u_band1``)
     - 3.70
     - 1.17

Every share lies within its budget (``make-signoff-12``), and the flat
run has no negative slack in either mode at either corner. Its worst
setup slack, 1.330 ns at the slow corner, lies inside every partition
alike, from ``u_schedule.beat_lead`` into the lane's multiplier. Its
worst hold slack, 0.011 ns at the fast corner, is on the top's
``eq_first`` output, whose output delay counts from the block's mean
clock arrival. The partitions use at most 1.61 ns of any allowance,
because their port flops sit at the pins. The top's side is the tight
one on the east edge, where the report outputs of ``u_band3`` take
5.08 ns of their 6.0 ns and the access outputs of ``u_band2`` take
4.73 ns. Keep the packer and the access hub near the middle of the east
strip if the east buses change.

In release 1.1 the ECO's read data of ``REPORTSTEP`` passed a copied
decode gate between the access acknowledges of the four bands, and the
top's share from ``acc_ack`` of ``u_band0`` to the hub's read data grew
to 7.50 ns, over its 6.0 ns (own check ``own-timing`` on the runs of
``eco1-signoff``). The miss was listed in ``signoff/pending``. Since
release 2.0 the report step is in the RTL, and on the top of release
2.1.1 the share of the access outputs of ``u_band0`` is 4.61 ns
(``make-signoff-12``). The row has left ``signoff/pending``, and
``own-timing`` fails ``make signoff`` on any share of the top over its
budget.

The test pins are constant in the ``func`` mode and the scan ports are
timed at 40 ns in the ``shift`` mode, so neither is in the table. The
reset pin is bounded by its ``set_max_delay`` of 10 ns.
