====
Runs
====

Each row is one run that decided something. The placement runs (up to
``placed-*``) give figures at the slow corner in ``func`` after the flow's
placement-stage repair, with placement parasitics and ideal clocks, the
worst hold slack at the fast corner before any clock tree, and the placer's
routability estimate (overflowed tiles) as overflow. The routed runs
(``routed-*``) give the sign-off run's figures on the extracted layout, with
the global router's overflow and the detailed router's and sign-off's DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells after synthesis
     - Area
   * - ``flow-first``
     - ``fce_rx``
     - first integration
     - resize; detailed placement stopped (DPL-0033)
     - -180.1
     - -22.19
     - not read
     - not read
     - not run
     - 43,626
     - 12,350 um2 at synthesis
   * - ``timing-rx`` baseline
     - ``fce_rx``
     - first integration
     - detailed placement
     - -199.7
     - -22.64
     - not read
     - not read
     - not run
     - 51,703 (placed)
     - 6,164 um2 of cells
   * - ``timing-rx/run2``
     - ``fce_rx``
     - rebuilt complex multiplier
     - detailed placement
     - 0 (worst +72.9)
     - 0
     - not read
     - not read
     - not run
     - 31,327 (placed)
     - 4,337 um2 of cells
   * - ``placed-1``
     - ``fce_rx``
     - commit 151072b
     - detailed placement, abstract written
     - 0 (worst +95.2)
     - 0
     - -7.9 (macro write data, ideal clocks)
     - 3.1% of tiles
     - not run
     - 32,764
     - 11,529 um2, 52% of the core
   * - ``placed-0``
     - ``fce_top``
     - commit 151072b
     - resize; detailed placement stopped (DPL-0033, 532 taps in the blocked channels)
     - 0 (worst +15.5)
     - 0
     - not read
     - not read
     - not run
     - 48,258
     - not read
   * - ``placed-1``
     - ``fce_top``
     - commit 151072b
     - detailed placement, on the partition's placed views
     - 0 (worst +15.0)
     - 0
     - -19.8 (ideal clocks)
     - 0.18% of tiles
     - not run
     - 48,258
     - 103,278 um2 with the partitions, 79% of the core
   * - ``routed-1``
     - ``fce_rx``
     - commit a628498
     - GDS, full sign-off run (SIGNOFF OPEN)
     - -6.5 (4 endpoints)
     - -0.019
     - +1.7
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,751
     - 5,312 um2 of cells, 55.0% of the core
   * - ``routed-1``
     - ``fce_top``
     - commit a628498
     - GDS, full sign-off run
     - -23.2 (4 endpoints)
     - -0.071
     - -5.8
     - 0 (global route)
     - 0 (detailed route); 1 sign-off drc marker (M4.AUX.3)
     - 48,258
     - 8,033 um2 of cells, 80.3% of the core with the partitions
   * - ``routed-2``
     - ``fce_rx``
     - frozen RTL (flow of commit b02ac38)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS)
     - +46.7
     - 0
     - +8.3
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,968
     - 5,154 um2 of cells, 54.3% of the core
   * - ``routed-2``
     - ``fce_top``
     - frozen RTL (flow of commit b02ac38)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS)
     - +33.5
     - 0
     - +0.045
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,243
     - 7,856 um2 of cells, 80.1% of the core with the partitions
   * - ``routed-3``
     - ``fce_rx``
     - partition inputs registered at the edge (commit d77159f; flow of commit b97cb5f)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF FAIL: clocks, electrical)
     - +2.96
     - 0
     - +9.9
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,188 um2 of cells, 54.4% of the core
   * - ``routed-3``
     - ``fce_top``
     - partition inputs registered at the edge (commit d77159f; flow of commit b97cb5f)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF FAIL: slack, levels)
     - +31.4
     - 0
     - -0.76 (2 scan links)
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,240
     - 7,915 um2 of cells, 80.2% of the core with the partitions
   * - ``routed-3-rx``
     - ``fce_rx``
     - as ``routed-3``
     - ``routed-3``'s clock tree routed again with a 10% slew margin and clock layers M4 to M6, sign-off timing checks only
     - +20.9
     - 0
     - +10.4
     - 0 (global route)
     - 0 (detailed route)
     - 32,663
     - not read
   * - ``routed-3-rx2``
     - ``fce_rx``
     - as ``routed-3``
     - ``routed-3``'s placement with the tree built on an M3 clock wire estimate and a 10% slew margin, sign-off timing checks only (clock slew 96.9 ps, port skew 62.4 ps)
     - +12.1
     - 0
     - +5.6
     - 0 (global route)
     - 0 (detailed route)
     - 32,663
     - not read
   * - ``routed-3-eco``
     - ``fce_top``
     - as ``routed-3``
     - hold ECO on ``routed-3``'s routed top (``make eco-fce_top``), full sign-off run on ``signoff/fce_top_eco.toml``
     - +31.4
     - 0
     - +8.0
     - not read
     - 0 (detailed route)
     - 48,240
     - 41 buffers added
   * - ``routed-3-split``
     - ``fce_rx``
     - as ``routed-3``
     - ``routed-3``'s floorplan from global placement with the new chain ends, every leaf net of the tree wider than 20 um split (113 buffers), sign-off timing checks only (clock slew passes; slew at the new buffers' inputs 0.416 ns at the slow corner and 0.460 ns at the fast; port skew 83.8 ps)
     - +27.0
     - 0
     - +3.0
     - 0 (global route)
     - 0 (detailed route)
     - 32,663
     - not read
   * - ``routed-3-leaves``
     - ``fce_rx``
     - as ``routed-3``
     - as ``routed-3-split``, with the gated trees' leaf buffers moved to their sinks and leaf nets split at 100 um, sign-off timing checks only (clock slew 60.3 ps at one pin; slew 0.339 ns at the fast corner)
     - +6.8
     - 0
     - +6.2
     - 0 (global route)
     - 0 (detailed route)
     - 32,663
     - not read
   * - ``routed-4``
     - ``fce_rx``
     - as ``routed-3`` (flow of commit ee404ea)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS)
     - +20.6
     - 0
     - +2.3
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,213 um2 of cells, 54.5% of the core
   * - ``routed-4``
     - ``fce_top``
     - as ``routed-3`` (flow of commit ee404ea, sign-off configuration of commit 46b7b45)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS)
     - +26.8
     - 0
     - +1.32
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,240
     - 7,887 um2 of cells, 80.2% of the core with the partitions
   * - ``routed-5``
     - ``fce_rx``
     - as ``routed-3`` (commit 6a0319d)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS), exit status 0
     - +5.86
     - 0
     - +5.94
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,196 um2 of cells, 54.5% of the core
   * - ``routed-5``
     - ``fce_top``
     - as ``routed-3`` (commit 6a0319d)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS), exit status 0
     - +37.2
     - 0
     - +3.32
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,240
     - 7,929 um2 of cells, 80.2% of the core with the partitions
   * - ``routed-6`` first run
     - ``fce_rx``
     - as ``routed-3`` (commit 08096cf)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF FAIL: setup, clock slew); stopped while the top was placed
     - -4.35
     - -0.014
     - +6.23
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,065 um2 of cells, 53.9% of the core
   * - ``routed-6``
     - ``fce_rx``
     - as ``routed-3`` (commit f44f00e)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS)
     - +34.1
     - 0
     - +5.33
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,092 um2 of cells, 54.0% of the core
   * - ``routed-6``
     - ``fce_top``
     - as ``routed-3`` (commit f44f00e)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF FAIL: clock slew at one pin), exit status 2
     - +28.8
     - 0
     - +8.03
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,240
     - 7,659 um2 of cells, 80.0% of the core with the partitions
   * - ``routed-7``
     - ``fce_rx``
     - as ``routed-3`` (commit 372d1c3)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS); the same databases as ``routed-6``
     - +34.1
     - 0
     - +5.33
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,092 um2 of cells, 54.0% of the core
   * - ``routed-7``
     - ``fce_top``
     - as ``routed-3`` (commit 372d1c3)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS), exit status 0; release 1.2
     - +32.1
     - 0
     - +7.74
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,240
     - 7,646 um2 of cells, 80.0% of the core with the partitions
   * - ``routed-8``
     - ``fce_rx``
     - as ``routed-3`` (commit 65b4535)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS); hold +0.06 ps on one scan link
     - +18.0
     - 0
     - +0.06
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,069 um2 of cells, 53.9% of the core
   * - ``routed-8``
     - ``fce_top``
     - as ``routed-3`` (commit 65b4535)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS), exit status 0
     - +28.6
     - 0
     - +8.89
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,240
     - 7,464 um2 of cells, 79.8% of the core with the partitions
   * - ``routed-9``
     - ``fce_rx``
     - as ``routed-3`` (commit ab662a2)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS)
     - +20.6
     - 0
     - +10.38
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,070 um2 of cells, 53.9% of the core
   * - ``routed-9``
     - ``fce_top``
     - as ``routed-3`` (commit ab662a2)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF FAIL: slew at one pin), exit status 2
     - +40.9
     - 0
     - +9.22
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,240
     - 7,453 um2 of cells, 79.8% of the core with the partitions
   * - ``routed-10``
     - ``fce_rx``
     - as ``routed-3`` (commit 1f2b7e4)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS); the same databases as ``routed-9``
     - +20.6
     - 0
     - +10.38
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,070 um2 of cells, 53.9% of the core
   * - ``routed-10``
     - ``fce_top``
     - as ``routed-3`` (commit 1f2b7e4)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS), exit status 0; release 1.2
     - +41.5
     - 0
     - +9.74
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 48,240
     - 7,455 um2 of cells, 79.8% of the core with the partitions
   * - ``eco-1``
     - ``fce_top`` (ECO 1)
     - release 1.2 with ``eco/rtl.patch`` (commit 40d14f1)
     - ECO on ``routed-10``'s rebuilt top; trials 2 to 5 stopped in the detailed route (DRT-1231), trial 6 routed and was signed off by hand (SIGNOFF FAIL on frozen's list and levels only)
     - +41.4
     - 0
     - +9.03
     - none reported (incremental global route)
     - 0 (detailed route, sign-off drc), trial 6
     - 18 cells added, 4 removed, 4 resized
     - 7,457 um2 of cells
   * - ``routed-11``
     - ``fce_rx``
     - as ``routed-3`` (commit d16a2e4)
     - GDS from ``make -j2 signoff`` in a clean checkout, full sign-off run (SIGNOFF PASS); the same databases as ``routed-10``
     - +20.6
     - 0
     - +10.38
     - 0 (global route)
     - 0 (detailed route, sign-off drc)
     - 32,663
     - 5,070 um2 of cells, 53.9% of the core
   * - ``routed-11``
     - ``fce_top`` (ECO 1)
     - release 1.2 with ``eco/rtl.patch`` (commit d16a2e4)
     - ECO on the rebuilt ``routed-10`` top from ``make -j2 signoff`` in a clean checkout, full sign-off run of ``signoff/fce_top_eco.toml`` (SIGNOFF PASS), exit status 0; release 1.3
     - +41.4
     - 0
     - +9.03
     - none reported (incremental global route)
     - 0 (detailed route, sign-off drc)
     - 18 cells added, 4 removed, 4 resized, 0 moved (48,180 cells from the patched RTL's synthesis, for equivalence)
     - 7,457 um2 of cells, 79.8% of the core with the partitions
   * - ``eco-2``, trials 1 to 4
     - ``fce_rx`` (ECO 2)
     - release 1.3 with ``eco/restart_rtl.patch``
     - ECO on the rebuilt ``routed-10`` partition, released wires kept; the detailed route did not close, no sign-off run
     - not timed
     - not timed
     - not timed
     - none reported (incremental global route), trials 1 to 3
     - 46 to 134 markers (detailed route)
     - 13 cells added, 8 removed
     - not measured
   * - ``eco-2``, trial 5
     - ``fce_rx`` (ECO 2)
     - release 1.3 with ``eco/restart_rtl.patch``
     - ECO on the rebuilt ``routed-10`` partition, every net routed again, five gates swapped to LVT; full sign-off run of ``signoff/fce_rx_eco.toml`` (SIGNOFF PASS); release 1.4
     - +20.87
     - 0
     - +7.39
     - 0 (full global route)
     - 0 (detailed route, sign-off drc)
     - 13 cells added, 8 removed, 5 resized, 0 moved (32,721 cells from the patched RTL's synthesis, for equivalence)
     - 5,071 um2 of cells, 53.9% of the core
   * - ``routed-12``
     - ``fce_rx`` (ECO 2)
     - release 1.3 with ``eco/restart_rtl.patch`` (commit 8cfcda4)
     - ECO on the rebuilt ``routed-10`` partition from ``make -j2 signoff`` in a clean checkout, full sign-off run of ``signoff/fce_rx_eco.toml`` (SIGNOFF PASS); the same database as ``eco-2``, trial 5; release 1.4
     - +20.87
     - 0
     - +7.39
     - 0 (full global route)
     - 0 (detailed route, sign-off drc)
     - 13 cells added, 8 removed, 5 resized, 0 moved (32,721 cells from the patched RTL's synthesis, for equivalence)
     - 5,071 um2 of cells, 53.9% of the core
   * - ``routed-12``
     - ``fce_top`` (ECO 1, with ECO 2's partition)
     - release 1.3 with ``eco/restart_rtl.patch`` (commit 8cfcda4)
     - release 1.3's ECO'd top rebuilt by the same run, finished with the ECO'd partition's views, full sign-off run of ``signoff/fce_top_eco2.toml`` (SIGNOFF PASS), exit status 0; release 1.4
     - +41.4
     - 0
     - +9.03
     - none reported (incremental global route)
     - 0 (detailed route, sign-off drc)
     - 18 cells added, 4 removed, 4 resized, 0 moved (48,180 cells from the patched RTL's synthesis, for equivalence)
     - 7,457 um2 of cells, 79.8% of the core with the partitions

The top's first detailed placement stopped because the tap step had put
cells in the rows of the channels between partitions, which the floorplan
blocks (``[WARNING DPL-0004] Placed in rows check failed (532)``). The
floorplan now cuts those rows, keeping their parts west and east of the
partitions, and the next run placed legally.

The ``placed-1`` runs used the partition's views written from its placed
database, so the top's slack leaves out paths inside the partitions, and
every figure above uses estimated parasitics. Neither level has a clock tree
yet, so hold is read against ideal clocks and is repaired only after the
tree. Both levels placed with no SLVT cell (0 of 31,506 in ``fce_rx`` and 0
of 47,259 at the top).

The ``routed-1`` to ``routed-12`` rows and ``eco-2``'s trial 5 come from the sign-off runs on the routed layouts, with
extracted parasitics and propagated clocks, and the hold column is the worst
at any corner.

The records in this folder give cause and fix for the runs that decided
something: *Receive partition placement timing*, *Cell counts by transform
length*, *Partition port budgets*, *First routed pass (routed-1)* and
*Sign-off from a clean checkout (routed-2)*, *Sign-off from a clean
checkout (routed-3)*, *Sign-off from a clean checkout (routed-4)*,
*Sign-off from a clean checkout (routed-5)*, *Hold recovery and release
1.2 (routed-6)*, *Release 1.2 (routed-7)*, *Clock gates on the register
tree (routed-8)*, *Top slew at one clock gate enable (routed-9)*,
*Release 1.2 (routed-10)*, *ECO 1 on release 1.2's routed top
(eco-1)*, *Release 1.3 (routed-11)*, *ECO 2 on the routed partition
(eco-2)* and *Release 1.4 (routed-12)*.
