Release 2.1
===========

``signoff run signoff/feq_band_eco2.toml --release`` and then
``signoff run signoff/kowmung_feq_eco2.toml --release`` (with its own
``--out``) judged the change of release 2.1 in the working tree, with the
locked limits beside it, on the layouts that commit 03ce57a builds: the
change's DEF, GDS and patched synthesis are byte for byte those of
``make-signoff-6``. Both release bars passed. ``lock`` compared the
locked limits, ``record`` compared the figures that ``make-signoff-6``
recorded, ``frozen`` held the partition to its pin table of release 1.1
and the changed top to the 2.0 top's final layout with its base layers,
``levels`` found the partition's passing run on the same GDS and RTL,
and the planted wrong connection failed ``equiv``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 85 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq_band_eco2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 98 s
           note: nothing fails under the pending row kowmung_feq_eco2:antenna in signoff 1.6d: remove the row if its fault is mended
   PASS  frozen       5 of 5 items passed, 122 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 32, with no bound
   PASS  faults       1 of 1 items passed, 16 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kowmung_feq_eco2: 33 passed; not applicable: rebuilt

The release bars of the two 2.0 configurations were not run again: their
layouts are byte for byte those of release 2.0, whose bars passed
(``release-2.0``), and ``make-signoff-6`` gave them SIGNOFF PASS with the
same figures.

The pending row of the top's antenna check is listed for the change's
configuration too. Its cause, a check that reads a partition only
through its abstract, is unchanged, and ``own-antenna``, which the
metal-only stage also runs, stands in for it.

Release 2.1 is named by its commit in the README, with the figures of
``make-signoff-6``. No tag marks it. The commits after it change only
documents, pictures and records.

The patch leaves the reference model as it is. The model covers the data
path and the report stream, which the change does not touch, and
``test=armlost`` checks every read of ``TOPSTATUS`` against the
specification directly. The bench runs it after ``report_step`` in one
entry, ``+test=report_step+armlost``, because the sign-off's design check
takes at most twelve bench entries.
