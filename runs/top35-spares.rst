35b top: spare cover and bus plan
=================================

The release layout of ``kowmung_feq_35b`` failed two own checks at the
top. ``own-spares`` found 88 logic cells farther than 200 um from a spare,
the worst ``rebuffer1973`` at 253.0 um, and ``own-bus-plan`` found one
cell of the merge and two of the access hub in the west strip. Run
``top35-rebuild`` built the top again from the release floorplan with
both fixes, on 4 threads, with the partition of ``make-signoff-7``.

Spare cover
-----------

The cover already took the whole strips, but two kinds of site could not
hold an island. Sites in the 15 um margins above and below the stack lie
where no row is, and legalization pushed those islands, up to 1,238 um,
into the strips' corners (16 islands). A site inside a fence, as one of
the packer's 400 um band, is closed to every cell outside the fence's
group, so island 85 went 1,109 um south and left the packer's west edge
253 um from a spare:

.. code-block:: text

   spares: farthest logic cell rebuffer1973 at (2959.0, 2579.8) um, 253.0 um from island 83 (limit 200 um)
   spares: FAIL, kowmung_feq_35b final.def: 88 logic cells lie farther than 200 um from the nearest spare cell, the worst rebuffer1973 at 253.0 um

The 35b top now sets two settings that the spare procs read and no
other level sets. ``spare_stack_column`` stretches the box that the
cover leaves out over the core's height. ``spare_join_fences`` puts each
island whose site lies in a fence into that fence's group. No island now
moves more than 54 um in legalization.

Bus plan
--------

``u_merge.eq_data[29]`` and ``u_hub.ahb_rdata[1]`` with its tie cell
already stood in the west strip after global placement, with a driver
and a load there that the placer's own repair had put in. Their neighbours
after the buffers are taken out lie in the east strip, and the bus
crossed the stack twice. The rule of the check holds for the taller
stack, so the place stage was changed. It now sends every cell of the
east units (``u_merge``, ``u_report``, ``u_hub``, ``u_ahb_slave``) found
in the west strip to the east strip, with the west gates whose loads all
lie among them. It moved 4 cells on this layout. The check now also
names the first cell away, and on the release layout it reports:

.. code-block:: text

   FAIL: merge and output register: 287 cells in the east strip (1 away, as u_merge.eq_data[29]$_DFF_PP0_)
   FAIL: u_hub: 94 cells in the east strip (2 away, as u_hub.ahb_rdata[1]$_DFFE_PP_)

The 17a top's final DEF of the main tree's sign-off passes the changed
check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout
     - ``top35-rebuild``
   * - setup slack at place, clock, global route, repaired, extracted, final (ns)
     - -3.066, +0.385, +0.951, +0.762, +0.958, +0.958
     - -3.289, -3.000, -1.269, +0.387, +0.695, +0.695
   * - hold slack where the clock, route and ECO repairs end (ns)
     - +0.102, +0.118, +0.120
     - +0.101, +0.101, +0.115
   * - gcell edges over capacity after global route
     - 2, by 2 tracks
     - 3, by 3 tracks
   * - detailed-route markers, antenna violations
     - 0, 0
     - 0, 0
   * - spare islands
     - 168
     - 149
   * - farthest logic cell from a spare, final
     - 253.0 um, 88 beyond 200 um
     - 192.1 um (``u_merge.gen_station[0].lane[10]`` tie cell)
   * - ``own-bus-plan``
     - 2 failed
     - all passed
   * - ``own-spares``, top
     - FAIL
     - PASS

The spare area at the top is 24,603 um2, 19.6% of the logic's.

What failed or was not checked
------------------------------

The clock stage ends with -3.000 ns of setup slack on the recovery path
from ``test_mode`` to ``u_report.credits[1]``. The route stage's repair
closes it. The release flow ended that stage at +0.385 ns on the same
path group (``runs/top35-stray-cells.rst``).

The partition still fails ``own-spares`` with one cell at 215.1 um, which
this run did not change. The sign-off, the flat timing, the views and the
other own checks were not run on this layout.
