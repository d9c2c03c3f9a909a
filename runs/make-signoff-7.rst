make-signoff-7: both products from a clean checkout
====================================================

``make -j3 signoff SIGNOFF_ARGS="-j 5 --record"`` ran on a clean clone of
commit 7cb7c7a with an empty home folder, in 3,882 s. The 17a chain and
the derivative's chain ran side by side. Both 17a levels were rebuilt to
the checksums of release 2.0, and the metal-only stage started from them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
   * - ``feq_band``
     - SIGNOFF PASS
     - +1.330
     - +0.080
   * - ``kowmung_feq``
     - SIGNOFF PASS
     - +2.012
     - +0.110
   * - ``feq_band_eco2``
     - SIGNOFF PASS
     - +1.330
     - +0.080
   * - ``kowmung_feq_eco2``
     - SIGNOFF PASS
     - +1.985
     - +0.110
   * - ``feq_band_35b``
     - SIGNOFF PASS
     - +1.119
     - +0.074
   * - ``kowmung_feq_35b``
     - SIGNOFF FAIL, ``electrical``
     - 
     - 

The 17a figures equal those of ``make-signoff-6``. The 35b top failed one
item, and make stopped before the own checks and the hand-off:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 448 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hwrite

The place stage of the 35b top takes out the repair buffers that global
placement left on stray cells, but keeps those on a port's own net. The
timing repair after the moves then took out ``hwrite``'s buffer, which the
partition with the report gate had changed into a repair buffer
(``rebuffer201``). The stage now holds every buffer on a port net with
dont_touch through that repair (402 buffers) and releases them after it.
The fix (commit baae204) changes the 35b top's layout alone.

The rebuilt top was signed off again in the working tree as
``top35-signoff-6``, with the partition's run of ``make-signoff-7``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 206 s
           fail slow_1p08V_125C: 1 of 7269 loaded nets have no or partial parasitics (unrouted or open?): spare_99_tielo1_net

The extraction joins the ``A`` input of ``spare_99_xor0`` to a node of its
own, with no resistor to the rest of the net, so one tied input of a
spare gate lies outside the extracted tie net. The own flat timing stops
on the same net (``STA-3192``: 1 loads of 1 nets are not joined to their
drivers by resistors). An earlier layout of the top showed the same on
``spare_74_tielo0_net`` (``top35-signoff-3``), and ``top35-signoff-4``
did not. The cause in the routed wires was not found in this release; a
scripted change on the routed database that routes the tie net again is
the next step. Every other item of ``top35-signoff-6`` is listed below.

``top35-signoff-6``: SIGNOFF FAIL, 29 passed, ``parasitics`` failed; setup
+1.394 ns, hold +0.082 ns, 2,674 cells, die 17.59 mm2, LVS and DRC clean.
Own checks on it: ``own-latency`` and ``own-antenna`` (168.73 of 200)
pass; ``own-timing`` stops on the open tie net; ``own-spares`` misses (a
partition clock buffer at 215.1 um, 88 top cells up to 253.0 um);
``own-ir-share`` can't run without a passing top report; ``own-bus-plan``
reports 2 failures; ``check-handoff-35b`` misses (model within 0.030 ns,
limit 0.025 ns).

Not run: a clean ``make signoff`` of commit baae204 as a whole.
