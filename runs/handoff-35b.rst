Hand-off model of the 35b top against flat timing
==================================================

``make THREADS=2 check-handoff-35b`` (``handoff-35b-1``) wrote the hand-off
views of both 35b levels from the layouts of ``top35-signoff-6`` and of the
partition of ``make-signoff-7`` and read them back. The views came out
identical, by their checksums, to those already built from the same
layouts. The check failed on the top's timing model, which lies 0.030 ns
from flat timing at slow, and on the port budget of ``report_out``:

.. code-block:: text

   flat budget: FAIL, report_out of u_band2: the top uses 6.04 ns of its 6.0 ns budget
   check-handoff: func at slow, 402 ports, the model within 0.030 ns of flat timing (eq_data[62] setup), limit 0.025 ns
   check-handoff: FAIL, eq_data[62] setup in func at slow: flat 2.8877, model 2.8574
   check-handoff: func at typ, 402 ports, the model within 0.025 ns of flat timing (eq_data[23] setup), limit 0.025 ns
   check-handoff: func at fast, 402 ports, the model within 0.019 ns of flat timing (err_data[2] setup), limit 0.025 ns
   check-handoff: FAIL

At slow, 172 of the 798 compared slacks miss the bound in each mode. The
figures of ``shift`` agree with those of ``func`` within 0.1 ps.

Cause
-----

The check times the model and the flat netlists on the same parasitics,
the views' own SPEF, so the source of the parasitics can't open a gap
between them. The gap lies on the clock. The delivered constraints drive
``clk`` with ``sg13g2_buf_2``, as the top's own constraints do. In flat
timing that driver sees the extracted net from the pin to the root buffer
of the tree, whose resistance shields part of its 0.124 pF. On the model
it sees the pin's capacitance as one lumped load, and ``clk`` reaches the
pin later:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` at the pin, flat (ns)
     - ``clk`` at the pin, model (ns)
     - Worst gap of the model (ns)
   * - slow
     - 0.2723
     - 0.2941
     - 0.030
   * - typ
     - 0.1529
     - 0.1731
     - 0.025
   * - fast
     - 0.0827
     - 0.1018
     - 0.019

The model's tables add about 9 ps on ``eq_data[62]``. Because the error
delays every clock of the model, it is optimistic as well as pessimistic.
At slow the model reads output hold up to 0.020 ns better than flat timing
(``eq_data[84]``) and input setup 0.020 ns better (``tone_data[76]``).

The same run timed copies of the views by hand in three ways, with the
partition's exceptions and the check's own port-slack table each time.

.. list-table:: Worst gap between the top's model and flat timing, func (ns)
   :header-rows: 1

   * - Views
     - slow
     - typ
     - fast
   * - as delivered, on the router's extraction
     - 0.0303
     - 0.0247
     - 0.0192
   * - both levels written from the sign-off's parasitics
     - 0.0320
     - 0.0262
     - 0.0213
   * - ``clk`` and ``hclk`` driven by a transition and no driving cell
     - 0.0201
     - 0.0167
     - 0.0144

Views written from the sign-off's parasitics do not help. That trial's
timing let through the spare tie net of ``top35-tie-net``. With the driver
taken off the clock ports, every port agrees within 0.025 ns in both modes
at all three corners, and the worst end becomes ``scan_in[5]``.

Parasitics of the sign-off
--------------------------

Both extractions read the same rules file, and the sign-off's gives the
top faster wires. On the same netlists and delivered constraints, flat
timing on the sign-off's parasitics read up to 0.133 ns more setup slack
at slow than on the views' own (``err_data[24]``, 1.3890 against
1.2562 ns) and up to 0.110 ns less hold slack (``eq_data[127]``). The
hand-off views are therefore pessimistic on setup and optimistic on hold
by up to those amounts against the parasitics that ``own-timing`` reads,
and no check compares the two. The top's sign-off parasitics of
``top35-signoff-6`` also leave ``spare_99_tielo1/L_LO`` without
parasitics. Flat timing of views written from them stops on that
net, and the constraint writer stops on the timer's warning of a load that no resistor joins.

The fix
-------

A buffer beside the pin was tried first, inserted after the tree. The
pin lies at the middle of the south edge, under the partitions' column,
where no row is, and the buffer was legalized next to the root buffer in
the east strip, 1.2 mm away. The model then came within 0.028 ns, still
over the bound.

The pin was then moved. The top was built from its floorplan three times
on the layout flow of commit bd1089e with the partition of
``make-signoff-7``, with ``clk`` at the middle of the edge, packed with
``hclk`` under the east strip, and packed with ``rst_n`` and the test pins
under the west strip. The hand-off check and flat timing on the flow's
extraction (``own-timing`` with OWN_STAGE=final) then read:

.. list-table::
   :header-rows: 1

   * - ``clk`` pin
     - Root buffer of ``clk``
     - Setup, place / clock / final (ns)
     - Model against flat, slow (ns)
     - Flat setup slow, hold fast (ns)
     - Port shares
   * - middle, 1,715 um
     - 2,955.8 um, east strip
     - -3.289 / -3.000 / +0.695
     - 0.031
     - +0.899, +0.080
     - all 24 within
   * - east strip, 3,176.2 um
     - 3,146.4 um
     - +0.384 / -1.318 / +0.967
     - 0.019
     - +0.869, +0.075
     - all 24 within
   * - west strip, 246.7 um
     - 237.6 um
     - +0.821 / +1.021 / +1.598
     - 0.020
     - +1.232, +0.092
     - all 24 within

With the pin in either strip the root buffer stands beside it and the
pin's net is short, so the lumped load and the extracted net agree. The
west strip was kept. It holds the main domain's other pins and the
partitions' ``clk`` pins, and the whole flow came out better there: global
placement left 40 cells over the stack against 109, and every stage met
setup. ``check-handoff-35b`` passed on that layout:

.. code-block:: text

   check-handoff: func at slow, 402 ports, the model within 0.020 ns of flat timing (scan_in[5] setup), limit 0.025 ns
   check-handoff: shift at fast, 402 ports, the model within 0.015 ns of flat timing (scan_in[5] setup), limit 0.025 ns
   check-handoff: PASS

The views are still written from the flow's extraction. The difference
against the sign-off's parasitics, which ``own-timing`` reads, is not
judged by any check, and stays listed in the README.
