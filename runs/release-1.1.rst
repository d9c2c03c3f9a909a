Release 1.1
===========

``signoff run signoff/kowmung_feq_eco1.toml --release`` judged the ECO's
top on the layouts of ``eco1-signoff``, in the working tree with the
locked limits, after the partition's run around the patched top had
passed (``eco1-signoff``). The release bars passed, the ``record`` check
compared the figures that ``eco1-signoff`` recorded, and ``levels`` found
the partition's run on the same GDS and the patched RTL.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 87 s
           note: nothing fails under the pending row kowmung_feq_eco1:antenna in signoff 1.6d: remove the row if its fault is mended
   PASS  frozen       7 of 7 items passed, 101 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kowmung_feq_eco1: 32 passed; not applicable: rebuilt, faults

The ``lock`` check has one item here, since no locked limits file bears
the ECO's name; the configuration includes the top's locked limits, and
the item compares the locked files. The release bars were not run on the
partition's configuration around the patched top, whose plain run passed.

Release 1.1 is named by its commit in the README, with the figures of
``eco1-signoff``. No tag marks it.
