reset-crossing: the main reset into the AHB slave's hclk logic
==============================================================

The AHB slave of both products tracked the main domain with two
two-stage synchronizers on ``hclk``, one of the main domain's
released-reset flag and one of the hub's acknowledge. Both were cleared
asynchronously by ``rst_n``, so ``main_running`` and ``acknowledged``
could fall at any instant of the ``hclk`` cycle. They reach the D inputs
of ``main_req``, ``waiting``, ``error_first``, the 32 ``hrdata`` flops
and the holding registers' enable, and in 35b the enables of
``u_response_gate`` and ``u_wdata_gate``. A main reset a few hundred
picoseconds before the edge that completes a read could leave each of
those flops to resolve on its own: an OKAY with some bits of the register
and zeros in the others, or a metastable ``error_first`` driving
``hreadyout`` and ``hresp`` onto the bus through one gate. A zero-delay
simulation can't show it, and the sign-off's crossing entry for ``rst_n``
gave this very clearing as its reason.

Fix
---

Neither synchronizer has a reset now, and the slave has no ``rst_n``
port. The hub's acknowledge is cleared by the main reset already, and an
acknowledge still high after an AHB reset still holds off the next
request. The slave sees a main reset two ``hclk`` edges late, so a
transfer whose acknowledge is on its way can still end OKAY after
``rst_n`` falls. The hub's read data has no reset, so such a read carries
the value read before the reset. The locked 35b bench's ``reset_read``
accepts an OKAY that settles within three ``hclk`` periods after the
reset asserts, and the 17a bench does the same.

Checks
------

The sign-off's reset crossing of ``rst_n`` now names its destinations,
``to = ["u_reset.*"]``, in both tops. With that entry, ``signoff run
signoff/kowmung_feq.toml --only crossings`` on the 17a top of commit
9be3730, built from a clean work tree of that commit, failed:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 8 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_ahb_slave.u_ready_sync.stage2 (hclk).
           scheme = "reset"; from = ["rst_n"]; to = ["u_ahb_slave.u_ack_sync.stage1", "u_ahb_slave.u_ack_sync.stage2", "u_ahb_slave.u_ready_sync.stage1", "u_ahb_slave.u_ready_sync.stage2"]

``make reset-crossing`` walks each top's RTL in the functional mode. It
fails where an ``hclk`` register is cleared by ``rst_n``, and where a
signal that ``rst_n`` clears asynchronously reaches an ``hclk`` register
or clock-gate enable anywhere but at a synchronizer's first stage. On
the RTL before the fix it listed 78 of the 79 ``hclk`` flops of 17a, and
49 flops and gate enables of 35b, the two gates among them. On the
fixed RTL:

.. code-block:: text

   reset crossing kowmung_feq: 79 hclk flops and 0 hclk clock gates, 0 reached by the main reset: passed
   reset crossing kowmung_feq_35b: 80 hclk flops and 2 hclk clock gates, 0 reached by the main reset: passed

``make test-reset-crossing`` shows it refusing the RTL before the fix
and a slave whose request logic takes ``rst_top_n`` before the
synchronizer.

Bench
-----

``test=reset_read`` cuts 120 reads and 120 ``CMD`` writes with a main
reset of minimum length, in each ``hclk`` cycle of the transfer at three
clock phases:

.. list-table::
   :header-rows: 1

   * - Slave
     - Cut reads
     - Cut ``CMD`` writes
   * - synchronizers cleared by ``rst_n`` (commit 9be3730, 17a)
     - 108 ERROR, 12 OKAY with the held value
     - 108 ERROR, 12 OKAY, 55 records written once
   * - synchronizers without reset (17a and 35b)
     - 84 ERROR, 36 OKAY with the held value
     - 84 ERROR, 36 OKAY, 55 records written once

The planted fault ``ahb_sync_late``, synchronizers cleared by
``hresetn``, sees a main reset as late as the fixed slave does and
passes the new run, so it left the planted faults. Two faults take its
part in ``make test-bench-faults`` and ``make test-bench-faults-35b``: a
slave that never sees the main reset, whose cut read ends OKAY after the
main domain runs again, and the hub's read-data register cleared by the
main reset, which the late slave now completes as OKAY with zero:

.. code-block:: text

   read of 400 with a main reset 2.0 ns after its address phase opened: response 0, 00000000, held 00000011, OKAY settled 278.0 ns after the reset asserted
   read of 41c with a main reset 142.0 ns after its address phase opened: response 0, 00000000, held 6b1c3865, OKAY settled 38.0 ns after the reset asserted

Metastability itself is not simulated, and neither check judges the
two-stage synchronizers' settling time. Both tops were laid out again
with the fix (``make-signoff-12``).
