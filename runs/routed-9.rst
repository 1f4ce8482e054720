===================================================
Top slew at one clock gate enable (routed-9)
===================================================

Run ``routed-9`` is one ``make -j2 signoff`` from a clean checkout of
commit ab662a2, at twelve threads a stage. The partition read SIGNOFF PASS
and met every aim of release 1.2. The top read SIGNOFF FAIL on one pin's
slew, and ``make`` exited 2. Run ``routed-10`` (*Release 1.2
(routed-10)*) mends it.

What changed
============

Against run ``routed-8`` (*Clock gates on the register tree (routed-8)*),
the partition repairs the scan links that cross from one clock branch to
another to 20 ps after global routing, alone
(``FCE_ROUTE_CROSS_LINK_MARGIN``, ``flow/post_global_route.tcl``). It found
48 such links and put 12 hold buffers on them. The flow's hash of each of
the partition's stage databases up to the clock tree is the same as in
``routed-8``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fce_rx``
     - ``fce_top``
   * - verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF FAIL (electrical: slew at one pin, in both modes)
   * - setup SS / TT / FF, func (ps)
     - +20.6 / +277.7 / +369.7
     - +40.9 / +159.7 / +223.7
   * - hold SS / TT / FF, func and shift (ps)
     - +35.91 / +19.50 / +10.38
     - +24.74 / +17.08 / +9.22
   * - hold buffers (``make hold-buffers``)
     - 1,673
     - 1,943
   * - power, workload
     - 44.5 mW
     - 244.2 mW
   * - cells after routing / partition utilization
     - 34,284 / 53.9%
     - 50,813

The link from ``u_mac/sum_i[0]`` to ``u_inverse/u_z5.data_out[2]``, at
+0.06 ps in ``routed-8``, took one hold buffer and reads +11.2 ps; the
partition's worst hold path is now a data path from
``u_inverse/u_wide_rotator/c_i[22]`` to ``u_inverse/u_z5.data_out[22]``, at
+10.38 ps.

Flat timing passed in both modes at the slow and fast corners: setup
+20.57 ps (slow), hold +9.22 ps (fast), hold into the partitions +86.32 ps
and out of them +28.81 ps (fast).

The top's failing pin
=====================

Sign-off's electrical check read:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 99 s
           fail slew/func/SS: 1 pins over; worst u_config_distribution/g_partition[3].u_gate/u_icg/ENA 0.3573 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_config_distribution/g_partition[3].u_gate/u_icg/ENA 0.3573 ns (at most 0.32)

The net is the enable of partition 3's configuration clock gate, driven by
one ``NAND2x1`` of the configuration decoder at y = 117 um to the gate at
y = 23 um, beside partition 3: 94 um of wire with no buffer. It is built
the same way in ``routed-8``, where it passed. The top's repair after
global routing worked to the slew limit itself, while the partition has
repaired to 25% under it since run ``routed-3``; the top now does the same
(commit 1f2b7e4, ``flow/fce_top/pre_global_route.tcl``). Every other check
of the top passed.

The top's clock slew read 59.2 ps at the typical corner, against 60 ps, at
``u_packet_parser/config_data[8]``: a leaf net of the packet parser's
output gate, 32 x 24 um with 14 flops, driven straight from the gated
H-tree. It read 52.8 ps in ``routed-8`` on a leaf of 11 flops. The top does
not run the partition's leaf step (``flow/clock_leaves.tcl``), so its gated
leaves are as the builder leaves them.

