Release 2.0
===========

``signoff run signoff/feq_band.toml --release`` and then
``signoff run signoff/kowmung_feq.toml --release`` judged both levels in
the working tree of commit b8a7ed6, with the locked limits beside it, on
the layouts that the same commit's flow builds (each run with its own
``--out``). Both release bars passed. The ``lock`` check compared the
locked limits, ``record`` compared the figures that ``make-signoff-5``
recorded, ``frozen`` held each level to its pin table of release 1.1,
and ``levels`` found the partition's passing run on the same GDS and RTL.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 76 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq_band: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 100 s
           note: nothing fails under the pending row kowmung_feq:antenna in signoff 1.6d: remove the row if its fault is mended
   PASS  frozen       4 of 4 items passed, 111 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kowmung_feq: 32 passed; not applicable: rebuilt, faults

The pending row of the top's antenna check stays. Its cause, a check
that reads a partition only through its abstract, is unchanged, and
``own-antenna`` stands in for it (``antenna-margin``). The project's row
for the access budget is gone, since ``own-timing`` finds every share
within its budget.

Release 2.0 is named by its commit in the README, with the figures of
``make-signoff-5``. No tag marks it. The commits after it change only
documents, pictures and records.
