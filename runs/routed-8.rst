=============================================
 Clock gates on the register tree (routed-8)
=============================================

Run ``routed-8`` is one ``make -j2 signoff`` from a clean checkout of
commit 65b4535, at twelve threads a stage. It exited 0 after 2 hours 31
minutes, with SIGNOFF PASS at both levels and every own check passing.
Trial builds of the partition and the top shared the machine with it for
its first hour and a half. The partition held one scan link by +0.06 ps
of hold, against the +5 ps that release 1.2 aims at, and run ``routed-9``
(*Release 1.2 (routed-9)*) repairs that link. The changes of this run and
their measure are given in full in that record; this one gives what differs.

What changed
============

Against release 1.2's run ``routed-7``:

- ``flow/clock_gate_taps.tcl`` runs in the top's repair after the tree. It
  hangs each clock gate on the register tree, at the net whose arrival
  sets the gate's registers level with the free ones (see *Release 1.2
  (routed-9)*, section Clock gates on the register tree).
- The partition's memory gates may climb the tree's leaf buffers as well
  as its delay buffers (``FCE_MACRO_LEAD_CELLS``), so that coefficient
  memories 1, 2, 4 and 5, which hang on a leaf buffer below their delay
  chain, are clocked two buffers early like the others.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fce_rx``
     - ``fce_top``
   * - verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)
   * - setup SS / TT / FF, func (ps)
     - +18.0 / +289.8 / +370.1
     - +28.6 / +168.5 / +236.3
   * - hold SS / TT / FF, func and shift (ps)
     - +18.18 / +8.36 / +0.06
     - +17.99 / +14.19 / +8.89
   * - hold buffers (``make hold-buffers``)
     - 1,661
     - 2,160
   * - power, workload
     - 44.5 mW
     - 244.2 mW
   * - clock slew, typical corner / core port skew
     - 41.1 ps / 40.4 ps
     - 52.8 ps / 29.4 ps
   * - cells after routing / partition utilization
     - 34,272 / 53.9%
     - 50,968
   * - IR drop VDD / VSS
     - 0.395% / 0.347%
     - 1.460% / 1.526%

Flat timing passed in both modes at the slow and fast corners: setup
+17.98 ps (slow), hold +0.06 ps (fast, the partition's link below), hold
into the partitions +78.92 ps and out of them +33.67 ps (fast).

The partition's worst hold path
===============================

Every hold endpoint of the partition held by +9.2 ps or more at sign-off
but one, the scan link from ``u_mac/sum_i[0]`` to
``u_inverse/u_z5.data_out[2]``, at +0.06 ps (0.055 ps in the report) at
the fast corner in both modes. Its launch register hangs on clock gate
``u_mac/u_sum_gate`` and its capture register on ``u_inverse/u_z5``'s
gate, 90 ps later at sign-off, and the two clock paths share only the
tree's top three buffers. The flow's repair of the scan links after
global routing left every endpoint at +12.96 ps or more on the
global-route estimate, this link among them; extracted, it gave back
12.9 ps or more. ``make hold-gap`` on this run, which times the links
again from the stage's saved database, put the scan links that it held by
under 25 ps at a loss of 7.4 ps at the 99.9th percentile and 12.3 ps at
worst.

In ``routed-7`` the same link was the partition's worst too, at +5.33 ps.
Two of the memory gates that now climb a leaf buffer (those of
``u_inverse/u_stage9_memory`` and ``u_overlap.g_memory[0]``) hang, since
this run, on the output of ``delaybuf_13_core_clk``, which is on the
link's capture clock path. How much of the 5.3 ps that the link lost
against ``routed-7`` comes from their load was not measured.

Run ``routed-9`` repairs the links that cross from one clock branch to
another to 20 ps after global routing, alone (``flow/post_global_route.tcl``,
``FCE_ROUTE_CROSS_LINK_MARGIN``).

Time
====

From the log's stage times: the partition to its views in 44 minutes, its
global and detailed routing 27 minutes of that; the top from floorplan to
its final database in 57 minutes more, its routing 36 minutes of that.
The trial builds that ran beside it for the first hour and a half slowed
both routing stages. The two sign-off runs, flat timing, the scan flush
and the X check took the rest of the 2 hours 31 minutes.
