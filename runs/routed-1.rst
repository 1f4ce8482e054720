=============================
First routed pass (routed-1)
=============================

Run ``routed-1`` took both levels from synthesis to GDS with scan and clock
trees, and ran the whole sign-off on each. The RTL is that of commit
a628498. The flow is that of commit 492e465: scan swap after the floorplan
and stitch after global placement, macro clock gates at x3, clock wires
estimated on M5, seven threads a stage. The partition ran first. The top was
placed, given its tree and routed against partition views written after the
partition's tree (``ABSTRACT_STAGE=4_cts``), so that it could start two hours
earlier. Its GDS merged the routed partition, and its sign-off read views
written again from the routed partition.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fce_rx`` (s)
     - ``fce_top`` (s)
   * - synthesis
     - 182
     - 229
   * - floorplan, scan swap
     - 153
     - 235
   * - global placement, scan stitch
     - 395
     - 455
   * - detailed placement
     - 96
     - 204
   * - clock tree and repair
     - 327
     - 749
   * - global and detailed route
     - 6,415
     - 8,507
   * - fill, extraction, GDS
     - 383
     - 561

Detailed routing was most of the run: 90 minutes for the partition and 110
for the top, with both running side by side. Global routing overflowed on
no layer at either level, and detailed routing ended with no violation.

Scan
====

The swap took 4,062 flops in the partition and 6,344 at the top, and kept
the synchronisers' flops out by name. Chains run by location within one
clock:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``fce_rx`` bit 0
     - ``core_clk``
     - 4,016
   * - ``fce_rx`` bit 1
     - ``sample_clk``
     - 46
   * - ``fce_top`` bit 0
     - ``core_clk``
     - 6,088
   * - ``fce_top`` bit 1
     - ``sample_clk``
     - 256

The scan flush (``tests/scan/run_flush.py``) passed on both final netlists:
2 chains and 4,062 flops in the partition, and 10 chains and 22,592 flops at
the top with the partition's netlist in all four places. With the
partition's core chain cut at flop 2,008 it failed on that chain alone.

Hold repair after the tree added 3,674 buffers in the partition and 9,651 at
the top, and 528 and 579 more after global routing. The worst endpoints of
both repairs were scan inputs (``SI``), where one flop's output meets the
next flop's input across branches of the tree behind different clock gates.
Ordering each chain by its leaf clock net first would shorten that list;
it is not done yet.

Sign-off
========

``signoff run`` on the partition (``--record``) read SIGNOFF OPEN, with 23
checks passed, among them equiv, lvs, drc, gatesim, crossings, coverage,
mutants, power and ir (0.395% drop against 0.8%):

::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.006532 ns (at least 0), u_inverse/u_front_operands.data_out[13]$_DFF_P_/QN
                 to u_inverse/u_d1.line_i[0][19]$_DFF_P_/D; 4 of 9002 endpoints miss
    OPEN  clocks       12 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.063549 ns (at most 0.05)
            fail slew/func/TT: 104.4 ps (at most 60), u_inverse/u_d2.line_i[0][35]$_DFF_P_/CLK; 51 of 4070 pins over
    OPEN  rtl          4 of 6 items passed
            fail registers: 353 of 3520 registers' next states differ from the RTL
    SIGNOFF OPEN fce_rx (not signed off): 23 passed; open: rtl, slack, clocks, electrical

The scan outputs miss their port buffers because the flow buffers the ports
before the stitch joins them. The stitch now adds a buffer to each scan
output. The slow clock pins sit on leaves of 15 flops on one BUFx24 spread
over a wide cluster, and the tree builder's clusters are now limited to 12
sinks within 20 um. The rtl check pairs registers by name. The inverse
delay lines (``u_d4``, ``u_d5``) come out of synthesis as flops named by
flat index, and equal registers of the narrow rotator's recoder, of
``u_wide_a`` and of the FIFO's Gray pointers are merged, so 544 registers of
the RTL have no partner. Equivalence with the synthesised netlist passes, so
the fix belongs in synthesis, which must keep those names.

Top sign-off
============

The top's run (``--record``) read the checks below as failed or open. The
run began with the pending list of the placed top, so every check that now
passes but still had a row (antenna, placement, grid, structure, equiv,
parasitics, corners, power, constrained, clocks, exceptions, sdc, gatesim,
rtl) failed on that row alone, and those rows are gone.

::

    OPEN  electrical   fail slew/func/SS: worst input409/A 0.362 ns (at most 0.32)
                       fail port_buffers: scan_out[0]
    OPEN  slack        fail setup/func/SS: -0.023187 ns, u_reset_control/g_partition_core[0].restart_n$_DFF_P_/QN
                            to u_rx0/core_restart_n; 4 of 13979 endpoints miss
                       fail hold/func/FF: -0.005773 ns, u_packet_parser/config_data[55]$_DFF_P_/QN
                            to u_config_distribution/g_pair[0].data[55]$_DFF_P_/D; 25 of 13871 endpoints miss
                       fail output_hold/func/SS: -0.003937 ns, u_rx3/scan_out[0] to scan_out[8]
    OPEN  macros       fail lef/fce_rx: 12 differences from the LEF that the layout was made with
    OPEN  routing      fail shorts: VSS to core_clk on M4 at 0.066 170.736 um, VSS to tx1_i[1] on M4 at
                            0.066 224.400 um, VDD to tx1_i[0] on M4 at 0.066 224.748 um
    OPEN  lvs          fail shorts: 2 shorts: VSS to core_clk to tx1_i[1], VDD to tx1_i[0]
    OPEN  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[8] (asynchronous)
                            to u_rx3.scan_in[0] (core_clk) ...
    ERROR ir           power.sources: ['M9', 45.2, 282.43] lies on no wire of VDD

The scan inputs into the partitions count as asynchronous in func, because
the functional constraints leave out their setup check there. They are now
listed as static crossings, and crossings run alone then passed. The bump
points had been written for an earlier placed top, whose die was 7.3 um
narrower and 3.3 um lower; written again from the routed top, ir run alone passed at
2.18% (VDD) and 2.11% (VSS) against 2.2%. The three shorts are pins on M4 at
the west edge, in front of supply shapes that reach the die edge. The macro
views differ because the top was built on the views from the partition's
tree; the slack misses come from the same source, since the top's tree and
repairs were balanced to those views. DRC, on 279 of the die's 1,392
windows, found one marker that stock blocks do not have, M4.AUX.3 (M4 may
not bend) at (0.05, 170.74), on the same ``core_clk`` pin.

Flat timing
===========

``scripts/flat_timing.py`` timed the top's netlist with the partition's
netlist in all four places and every SPEF, with the top's constraints and
``constraints/fce_top/flat.sdc``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Failing
     - Hold WNS (ps)
     - Failing
   * - func
     - slow
     - -72.62
     - 87
     - -122.17
     - 71
   * - func
     - fast
     - +299.82
     - 0
     - -85.57
     - 211
   * - shift
     - slow
     - +542.11
     - 0
     - -122.17
     - 71
   * - shift
     - fast
     - +754.42
     - 0
     - -85.57
     - 211

The setup misses are the partition restarts, from ``u_reset_control`` to
each partition's inverse clock gate (``u_rxN/u_inverse/u_narrow_gate``),
which the top sees only as the partition's pin budget. The hold misses are
on the top's input ports (``s_axis_tvalid``, ``s_axis_tdata``,
``scan_in[0]``). Their budgets count from the mean clock arrival over the
registers, and flat, that mean takes in the partitions' 16,000 registers
beside the top's own: it reads 372 ps at the fast corner, against
496 ps in the top's own sign-off, which passes those ports.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_targets.py``
     - 10 of 10 pass: partition utilization 55.0%, channels 10.056 um, aspect
       1.706:1, SLVT 0.25% and 0.42%, IR drop 2.576% (VDD) and 2.454% (VSS)
       with every SRAM at Liberty plus 1.5 mW, no withdrawn macro; the top's
       IR items read the power and ir run made on the final bump points
   * - ``tests/scan/run_flush.py``
     - every chain of both levels flushes; the cut chain fails alone
   * - ``scripts/flat_timing.py``
     - fails, see *Flat timing*
   * - ``tests/xcheck/run_xcheck.sh``
     - pass, no unknown control output from edge 4 to edge 887

Not done in this run
====================

The top was not rebuilt on the routed partition's views, so its tree was
balanced against the earlier views. The stitch's scan output buffers, the
smaller clock-tree clusters and the static scan crossing came after the run
and are not yet in a layout. No ECO was made.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fce_rx``
     - ``fce_top``
   * - die (um)
     - 378.000 x 61.560
     - 478.224 x 280.260 (1.706:1)
   * - core (um)
     - 375.840 x 60.480
     - 478.224 x 279.180
   * - utilization
     - 55.0% (``check_targets.py``)
     - 80.3% of the core, partitions included
   * - setup WNS, func, slow corner
     - -6.5 ps
     - -23.2 ps
   * - hold WNS, fast corner
     - +1.7 ps
     - -5.8 ps
   * - clock latency, slow corner
     - 449 ps
     - 810 ps
   * - power (workload)
     - 43.9 mW
     - 242.5 mW, each partition at 43.9 mW
   * - SLVT share
     - 0.25%
     - 0.42%

The partitions stand at x = 95.040 to 473.040 um, and at y = 1.920,
73.536, 145.152 and 216.768 um (``u_rx3`` to ``u_rx0``), 61.560 um high
with 10.056 um channels.
