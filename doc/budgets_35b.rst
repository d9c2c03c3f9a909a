Kowmung-FEQ-35b port budgets
============================

Every port of the partition ``feq_band_35b`` is driven or taken by a flop
of the top within one cycle of ``clk`` (10 ns), as in 17a. The cycle is
shared between the partition and the top, and each side is closed alone
against its share. A budget is the part of the cycle given to the
outside, as a port delay in the partition's constraints, counted from the
mean clock arrival at the partition's registers (``at_mean_arrival clk``).

The derivative keeps every budget of *Kowmung-FEQ port budgets*. Its
partition is about a quarter taller and its port flops still stand at the
pins, so only the top's share of the east-edge groups grows, by the
longer runs in the east strip. This document derives the shares again for
the built stack, with the figures of that document: 0.5 ns clock-to-output
and 0.4 ns setup of a scan flop, 0.4 ns of port buffer and wire inside the
partition, 0.4 ns of root clock gate, 0.3 ns of setup uncertainty and
0.5 ns per mm of buffered wire at the slow corner.

Geometry of the runs
--------------------

The partitions stand 1,270.1 um apart (1,243.6 um and a channel of
26.5 um), against 1,016.8 um in 17a, and every partition's pins lie near
the middle of its edges (*Kowmung-FEQ-35b bus plan*). The run from a unit
of the east strip to a band is therefore the vertical distance from the
unit to the band's pins, plus the horizontal hop across the station
column.

.. list-table::
   :header-rows: 1

   * - Run
     - 17a (um)
     - 35b (um)
   * - packer to the ``err_`` pins of an outer band
     - about 1,550
     - about 1,910, with the packer level with the channel between ``u_band1`` and ``u_band2``
   * - access hub to the ``acc_`` pins of ``u_band0``
     - about 500
     - about 680, with the hub level with the south edge of ``u_band0``
   * - access hub to the ``acc_`` pins of ``u_band3``
     - about 2,500
     - about 3,130
   * - input register to an outer band's west station
     - about 1,000
     - about 1,000 to 1,500, the span of the lane's pins
   * - partition to its east station
     - under 150
     - under 150

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Budget in (ns)
     - Budget out (ns)
     - Derivation for the derivative
   * - ``tone_valid``, ``tone_lead``, ``tone_data``, ``tone_upper``
     - west
     - 5.0
     -
     - The west station stands beside the band's west edge, so its clock-to-output, one buffer and under 150 um of wire take about 1.0 ns of the 5.0 ns, as in 17a. The longer runs of the tone bus lie between the input register and the stations, a full cycle of the top's own.
   * - ``eq_valid``, ``eq_first``, ``eq_data``
     - east
     -
     - 5.0
     - The east station beside the east edge needs about 1.3 ns of the 5.0 ns for wire, buffer and setup, as in 17a.
   * - ``acc_req``, ``acc_write``, ``acc_addr``, ``acc_wdata``, ``err_arm``, ``err_release``, ``err_req``, ``err_addr``
     - east
     - 6.0
     -
     - The runs of 1.9 mm to the outer bands from the packer and of 3.1 mm to ``u_band3`` from the hub add about 0.2 and 0.3 ns of wire to the 17a shares (3.21 and 4.20 ns), which leaves 1.5 ns of the 6.0 ns. Inside, the request flops on the free branch keep 10 - 6.0 - 0.3 - 0.4 (gate) = 3.3 ns for 0.8 ns.
   * - ``acc_ack``, ``acc_rdata``, ``err_full``, ``err_rvalid``, ``err_rdata``
     - east
     -
     - 6.0
     - The same runs back to the hub and the packer add about 0.1 ns at ``u_band0`` (17a: 5.19 ns) and 0.2 ns at the outer bands (17a: 5.59 ns), to about 5.3 and 5.8 ns of the 6.0 ns. The report outputs are the tight group, so the packer stands level with the middle of the bands' ``err_`` pins, where the two outer bands are equally far. Inside, the registers behind the store and report gates keep 10 - 6.0 - 0.3 = 3.7 ns for 0.9 ns.
   * - ``scan_in``, ``scan_out``
     - west
     - 5.0
     - 5.0
     - Scan shifts at 40 ns, and at 10 ns these paths are one flop and one buffer on each side.
   * - ``test_mode``, ``scan_en``
     - west
     - 2.5
     -
     - Both settle before the first clock of each mode, so the top gives them no delay at its south pins. The buffered run to the west edge of ``u_band0`` is up to 4.7 mm long, about 2.4 ns of the 2.5 ns. Inside, the buffer trees keep 10 - 2.5 - 0.3 - 0.4 (gate) = 6.8 ns.
   * - ``rst_n``
     - west
     - 0.0, bounded by 10.0
     -
     - The top's synchronized reset is synchronized again on both edges inside, so it is bounded by ``set_max_delay -ignore_clock_latency`` and has no hold check.

The report outputs of the outer bands and the access outputs of
``u_band0`` hold the least margin. The estimate for the report outputs,
about 5.8 ns, keeps about 0.2 ns of the budget. Keep the packer level
with the middle of the stack, and put no gate of the top between a
partition's report output and the packer's first flop.

Timed against the clock alone, the top's flow spends the slack that a
partition leaves unused, and on the taller stack the access hub's read
path from ``u_band3`` came to use 6.23 ns of its 6.0 ns share
(``top35-budgets``). The top's route and ECO stages therefore bound every
path from a partition's output pins to a register of the top at the
group's budget less 1.0 ns, which keeps room for the extracted wires and
for the clock arrival at the band, and every path from a register of the
top to a partition's input pins at the budget less 0.5 ns, and repair
setup on those bounds. The inputs are bounded too since release 3.1,
whose access inputs of ``u_band3`` took 6.02 ns of their 6.0 ns with the
outputs alone bounded (``runs/make-signoff-10.rst``). Such a bound cuts
every other path at the pin, hold included, so it is taken off after
that repair.

The top's own budgets at its pins are those of the locked limits:
``tone_*`` 4.5 ns in, ``eq_*`` 5.0 ns out, ``err_*`` 4.0 ns both ways on
``clk``, and the AHB ports 9.0 ns both ways on ``hclk``. The scan
outputs keep 5.0 ns, which a chain that ends far from its pin can miss,
so each scan output of ``clk`` stands below the last flop of its chain.

Clock arrival at the partitions
-------------------------------

The top's tree takes each partition's ``clk`` pin as a sink one insertion
delay deep, the ``max_clock_tree_path`` of the partition's timing view, and
the budgets count from the mean arrival at the partition's registers, which
is the arrival at the pin plus that insertion delay. From release 3.1 the
partition's views are timed on the sign-off's parasitics, so the insertion
delay is that of the parasitics which ``own-timing`` reads. You print these
figures with ``make clock-report-35b``, which reads the layouts and
parasitics of the sign-off runs in ``build/signoff`` and the partition's
views in ``build/feq_band_35b/views``, and which fails when the insertion
delay or the mean arrival of ``clk`` or ``hclk`` leaves the tolerance of
release 3.0.1, or where a mean arrival is later than release 3.1 lists
it. The table below comes from that report on the layouts of release
3.1.1 in ``make-signoff-13``, whose clock trees are those of release 3.1,
with the partition's views written from its sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Partition
     - ``clk`` at the pin, slow (ns)
     - Insertion, slow (ns)
     - Registers, slow (ns)
     - ``clk`` at the pin, fast (ns)
     - Insertion, fast (ns)
     - Registers, fast (ns)
   * - ``u_band0``
     - 1.754
     - 1.865
     - 3.620
     - 0.723
     - 0.816
     - 1.538
   * - ``u_band1``
     - 1.762
     - 1.870
     - 3.632
     - 0.724
     - 0.817
     - 1.541
   * - ``u_band2``
     - 1.929
     - 1.874
     - 3.803
     - 0.786
     - 0.817
     - 1.604
   * - ``u_band3``
     - 1.923
     - 1.869
     - 3.792
     - 0.787
     - 0.816
     - 1.604

The partition's own clock report on its sign-off parasitics puts the mean
arrival at its registers at 1.918 ns at slow and 0.816 ns at fast, with
the latest at 2.004 and 0.862 ns (``make-signoff-11`` and
``make-signoff-13`` alike). In release 3.0.1 (``make-signoff-8``)
the views gave an insertion delay of 1.553 to 1.560 ns at slow and 0.695
to 0.696 ns at fast, and the mean arrival was 1.555 and 0.674 ns: the
register gates of 3.1 put ``clk`` 0.36 ns later at slow inside the
partition, and the top's tree, which balances its own registers to the
partitions', follows (*Clocks* in *Kowmung-FEQ-35b integration*).

Gates enabled at the pins
-------------------------

From release 3.1 three register groups of the partition sit behind
clock gates enabled from input pins through no register: the beat's data
behind ``u_schedule.u_beat_gate`` (``tone_valid``), the access request's
fields behind ``u_registers.u_request_gate`` (``acc_req``) and the report
address behind ``u_store.u_address_gate`` (``err_req``). Each gate's
enable must settle ahead of the gate's clock, which the gate takes ahead
of the registers, so its path has less of the cycle than a flop's at the
same pin. ``make gate-enable-35b`` times each enable from its pin, with
the input delay of the pin's budget, on the sign-off run's layout and
parasitics. In ``make-signoff-11``, and the same in ``make-signoff-13``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Budget in (ns)
     - Setup slack at slow (ns)
     - Hold slack at fast (ns)
   * - ``tone_valid``
     - 5.0
     - +2.984
     - +0.394
   * - ``acc_req``
     - 6.0
     - +2.496
     - +0.240
   * - ``err_req``
     - 6.0
     - +2.715
     - +0.149

Each enable keeps about 2.5 ns of the cycle at slow inside its budget,
so the budgets stand as they were. The top's own input gate on
``tone_valid`` is timed by the top's sign-off against the top's budget at
its pins.

Measured shares
---------------

Flat timing of the top with all four partitions, with each level's
netlist and extracted parasitics and the partition's two-cycle exception
on each ``u_band*``, gives each share against its budget (``make
own-timing PRODUCT=35b`` on the derivative's sign-off runs). The table
gives the worst band of each group in ``func`` at slow from
``make-signoff-13``, equal to release 3.1's in ``make-signoff-11``, with
release 3.0.1's figure from ``make-signoff-8``.
The partition's use is counted against the rest of the cycle, 10 ns less
the budget and 0.3 ns of uncertainty.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Top's use (ns)
     - Partition's use (ns)
     - 3.0.1: top's / partition's use (ns)
   * - ``tone_*``, in
     - 5.0
     - 2.32 at ``u_band0``
     - 0.61 of 4.7 at ``u_band1``
     - 2.36 / 0.59
   * - ``acc_*``, in
     - 6.0
     - 5.35 at ``u_band3``
     - 0.68 of 3.7 at ``u_band0``
     - 5.26 / 0.60
   * - ``err_*``, in
     - 6.0
     - 4.89 at ``u_band0``
     - 0.37 of 3.7 at ``u_band2``
     - 3.76 / 0.61
   * - ``eq_*``, out
     - 5.0
     - 1.95 at ``u_band0``
     - 1.33 of 4.7 at ``u_band2``
     - 1.72 / 1.45
   * - ``acc_*``, out
     - 6.0
     - 3.99 at ``u_band3``
     - 1.38 of 3.7 at ``u_band0``
     - 3.48 / 1.36
   * - ``err_*``, out
     - 6.0
     - 4.72 at ``u_band1``
     - 1.85 of 3.7 at ``u_band3``
     - 3.41 / 1.99

Every share of the top lies within its budget, and the flat run meets
setup by +0.572 ns at slow and hold by +0.086 ns at fast in ``func``
(``make-signoff-13``). The top's own sign-off times each of these paths
whole, through the partition's timing model, and passes with every path
met, +1.804 ns at worst (``make-signoff-13``).

The access inputs of ``u_band3`` are the tight group: the top's path
from the hub to the band's pins takes 5.35 of its 6.0 ns, 0.09 ns more
than in 3.0.1, and the report inputs of ``u_band0`` take 4.89 ns, 1.13 ns
more than the worst of 3.0.1. Both are held by the input bounds of the
budget repair (*Budgets* above). The scan, ``test_mode``, ``scan_en`` and
``rst_n`` ports have no group in the flat run, so their shares stay
estimates.
