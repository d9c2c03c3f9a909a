make signoff on the final layouts
=================================

``make signoff`` on the layouts of ``band-signoff-4`` and
``top-signoff-3`` ran the sign-off command on the partition and then the
top, and then the project's own checks, in 32 minutes on 8 threads. Both
levels passed, their ``record`` checks included, and so did every own
check:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq_band: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kowmung_feq: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: PASS
   latency: PASS
   idle power: 11.69 % of active, limit 15 %
   check_bus_plan: all passed
   own checks: 6 passed

The own checks read the netlists and parasitics of these two sign-off
runs. The flat check printed its verdict and no figure. Run again on the
same layouts and parasitics in ``handoff-1``, it gave setup +0.969 ns at
slow and hold +0.006 ns at fast.

The partition's run took 13 minutes and the top's 15, most of each in
DRC. A clean clone of the same sources built both levels to GDS in under
two minutes, and both GDS files were bit for bit those of the working
tree.
