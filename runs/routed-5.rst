=========================================
Sign-off from a clean checkout (routed-5)
=========================================

Run ``routed-5`` rebuilt both levels from a clean checkout of commit
6a0319d with one call of ``make -j2 signoff``, which exited with status 0:
both levels read SIGNOFF PASS, both die-area goals are met, and every own
check passes, flat timing among them. Hold at the top stays under the
5 ps aimed at, by one scan link.

How the run was made
====================

The checkout was a fresh clone of commit 6a0319d in a folder of its own,
with an empty ``build/``, at twelve threads a stage. One call of
``make -j2 signoff`` built both levels, ran the sign-off run of each with
``--record`` and the own checks, and exited with status 0 after 8,632 s.
Two earlier calls, in fresh clones of commits 7b23378 and e0c7f9b, did
not finish, and their folders were deleted. The first failed in the
partition's global placement (ODB-0369, the scan-out delay cell marked
dont_touch before it was connected). In the second the partition's
sign-off failed its grid and drop checks, because ``global_connect``
passes over a dont_touch cell and had left that cell's supply pins open,
and the call was stopped while the top was routing. Commit 6a0319d ties
the supply pins in the scan stitch.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fce_rx`` (s)
     - ``fce_top`` (s)
   * - synthesis
     - 104
     - 130
   * - floorplan, scan swap
     - 91
     - 129
   * - global placement, scan stitch
     - 221
     - 344
   * - detailed placement
     - 75
     - 94
   * - clock tree, leaf placement and repair
     - 138
     - 199
   * - global and detailed route
     - 1,452
     - 2,777
   * - fill, extraction, GDS
     - 204
     - 344
   * - timing views, three corners
     - 95
     -

From the first stage to the routed top the call took 1 hour 44 minutes, and
the two sign-off runs and the own checks 39 minutes more. Global routing
overflowed on no layer at either level, and detailed routing ended with no
violation at both.

What changed since routed-4
===========================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - Each partition scan chain leaves through ``HB4xp67_ASAP7_75t_L`` in
       place of ``BUFx2_ASAP7_75t_L`` (``FCE_SCAN_OUT_CELL``), marked
       dont_touch, with its supply pins tied in the stitch.
     - Flat timing failed hold by 0.05 ps at the top's ``scan_out[8]``. The
       partition's timing view hid it from the top's own run (see *Flat
       timing*).
     - 7b23378, e0c7f9b, 6a0319d
   * - After the repair that follows global routing, the top repairs its
       scan shift links again, to 12 ps on the global-route estimate
       (``FCE_ROUTE_SCAN_HOLD_MARGIN``, ``flow/fce_top/post_global_route.tcl``).
     - The links, repaired to 10 ps after the tree on placement
       parasitics, held by +1.32 ps at sign-off in ``routed-4``, with 170
       endpoints under 10 ps.
     - 7b23378

The scan-link margin was taken from ``routed-4``'s own databases: its top
global route was timed again with the flow's global-route estimate, and
each scan input's hold there was set beside sign-off's at the fast corner.
Of 6,340 links, half read 0.6 ps worse once extracted, 99% within 5.7 ps,
and the worst 12.7 ps (``u_sample_input/pin_data[18]``); 575 stood under
12 ps on the estimate. The same comparison on the partition gave a median
of 1.0 ps, 12.5 ps at the 1% tail and 19.4 ps at the 0.1% tail over 8,945
endpoints. A margin of 20 ps there would have touched 2,398 endpoints, so
the partition's repair margins were left as they were.

A trial of the new hook on ``routed-4``'s top, at three threads, put 576
buffers on 575 links and read +12.00 ps of hold on the estimate afterwards,
with every cell placed legally (largest move 2.9 um).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - ``fce_rx``
     - ``fce_top``
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup, func, slow corner
     - +5.86 ps, ``u_inverse/u_front_operands.data_out[15]`` to
       ``u_inverse/u_d1.line_i[0][5]``
     - +37.2 ps, ``s_axis_tdata[62]`` to ``u_packet_parser/s_axis_tready``
   * - hold, fast corner
     - +5.94 ps, ``u_config.write_data[57]`` to the ``wd_in[57]`` pin of a
       coefficient memory; no endpoint under 5 ps, 11 under 10 ps
     - +3.32 ps, ``u_sample_input/pin_data[82]`` to ``pin_data[86]`` (SI);
       1 endpoint under 5 ps and 21 under 10 ps, all scan inputs; the worst
       path that is not a scan link holds by +16.9 ps
       (``u_packet_parser/config_data[22]`` to
       ``u_config_distribution/g_pair[1].data[22]``)
   * - port register skew, worst corner
     - 44.1 ps, ``core_clk`` at the fast corner (at most 50; 35.5 ps at
       the slow)
     - 31.1 ps, ``sample_clk`` at the slow corner (at most 407);
       ``core_clk`` 17.2 ps (at most 50)
   * - clock slew, typical corner
     - 51.1 ps (at most 60)
     - 41.3 ps
   * - clock latency, slow corner
     - 441 ps
     - 669 ps
   * - electrical
     - worst slew 0.271 ns (at most 0.32)
     - worst slew 0.316 ns, at a clock gate's enable in
       ``u_config_distribution``
   * - IR drop
     - 0.395% VDD, 0.347% VSS (at most 0.8%)
     - 1.465% VDD, 1.530% VSS (at most 2.2%)
   * - power, workload
     - 44.7 mW
     - 246.6 mW, each partition at 44.7 mW
   * - drc, lvs, routing, equivalence, gate-level bench
     - pass
     - pass
   * - coverage
     - 100% lines, 100% branches
     - 100% lines, 99.4% branches
   * - mutants
     - 30 of 30, 20 of 20 in control (with the partition bench)
     - 28 of 30, 19 of 20 in control
   * - die area goal
     - 23,269.7 um2 (at most 23,850)
     - 134,027 um2 (at most 136,700)

The tool's own closing lines:

.. code-block:: text

   SIGNOFF PASS fce_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the last lines of ``make -j2 signoff``:

.. code-block:: text

   signoff: fce_rx reads SIGNOFF PASS
   signoff: fce_top reads SIGNOFF PASS

Worst paths by mode and corner
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``fce_rx``
     - func
     - +5.86 / +280.8 / +371.6
     - +33.0 / +20.1 / +5.94
   * - ``fce_rx``
     - shift
     - +507.0 / +647.2 / +728.8
     - +33.0 / +20.1 / +5.94
   * - ``fce_top``
     - func
     - +37.2 / +172.4 / +237.3
     - +31.1 / +17.0 / +3.32
   * - ``fce_top``
     - shift
     - +606.8 / +721.7 / +786.7
     - +31.1 / +17.0 / +3.32

Setup clears the 5 ps aimed at on both levels, and so does the partition's
hold. The top's hold does not, by one scan link in the sample-input
register, ``pin_data[82]`` to ``pin_data[86]``; that register's links also
gave the largest estimate-to-extraction move in ``routed-4``. The
partition's setup fell from +20.6 ps to +5.86 ps: the new scan-out cell
changed the partition's placement, and the worst path is again the inverse
transform's first delay line, now from ``data_out[15]``.

Flat timing
===========

``make flat-timing`` timed the top's netlist with the partition's netlist in
all four places and every SPEF, reading the constraints that the top's
sign-off run wrote for each mode and corner and then
``constraints/fce_top/flat.sdc``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Into partitions, setup / hold (ps)
     - Out of partitions, setup / hold (ps)
   * - func
     - slow
     - +5.86
     - +31.46
     - +289.05 / +194.33
     - +4,436.71 / +73.44
   * - func
     - fast
     - +237.27
     - +3.32
     - +628.81 / +75.66
     - +4,517.81 / +27.51
   * - shift
     - slow
     - +506.96
     - +31.46
     - +5,325.29 / +194.33
     - +5,089.77 / +73.44
   * - shift
     - fast
     - +728.77
     - +3.32
     - +5,494.70 / +75.66
     - +5,372.07 / +27.51

Every endpoint passes, with no unannotated net. The outputs that the
partitions drive hold by +73.44 ps at the slow corner, where ``routed-4``
read -0.05 ps at ``scan_out[8]``. The worst setup at the slow corner is
the partition's own (+5.86 ps), and the worst hold at the fast corner the
top's own (+3.32 ps).

Why the top's own run missed it: ``write_timing_model`` (OpenSTA) writes
each clocked output's arc from the latest arrival at that output, with the
derates set aside, and the top checks hold against that one arc, with its
early derate of 0.95 on top. In ``routed-4`` the partition's
``scan_out[0]`` read about 525 ps in the slow view, against 459 ps from the
clock pin in flat timing, so the top's own run read +83.8 ps where flat
timing read -0.05 ps. The views are so optimistic at hold on every output
that a partition drives. The delay cell adds about 24 ps to the slow
view's arc of ``scan_out[0]`` (545 ps at the smallest load, against 521 ps
in ``routed-4``), and flat timing now holds every output that a partition
drives by at least +27.5 ps (fast corner). The top's own run and flat
timing still disagree on those outputs by the spread between the late and
early clock-to-output, so flat timing remains the check of record for them.

Hold buffers by class
=====================

``make hold-buffers`` on this run's final databases (slow corner,
OpenSTA's default activity):

.. list-table::
   :header-rows: 1

   * - Class
     - ``fce_top`` routed-4
     - ``fce_top`` routed-5
     - ``fce_rx`` routed-4
     - ``fce_rx`` routed-5
   * - SRAM inputs
     - 1,228
     - 1,247
     - 750
     - 637
   * - scan shift
     - 575
     - 1,225
     - 1,399
     - 1,375
   * - gated against free branches
     - 2,523
     - 2,413
     - 80
     - 69
   * - level ports
     - 1,262
     - 1,191
     - 1,177
     - 1,145
   * - gated against gated branches
     - 517
     - 516
     - 316
     - 219
   * - one branch
     - 1,511
     - 1,574
     - 96
     - 121
   * - total
     - 7,616
     - 8,166
     - 3,818
     - 3,566
   * - power
     - 3.31 mW (1.23% of the level)
     - 3.49 mW (1.30%)
     - 1.34 mW (0.72%)
     - 1.20 mW (0.64%)

The top's scan-shift class rose by 650, the price of the second repair of
its links (686 buffers at global routing), and the top's total by 550. The
partition's fell by 252 with no change to its repair, after the new
scan-out cell moved its placement.

IR drop
=======

The top read 1.465% on VDD and 1.530% on VSS, within 0.01 points of
``routed-4``, with the worst nodes again in ``u_rx3`` and ``u_rx1`` at
x = 284 um. The map is ``runs/pictures/fce_top_ir_routed-5.png``.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_targets.py``
     - 10 of 10 pass: partition utilization 54.5%, channels 10.056 um,
       aspect 1.706:1, SLVT 0.23% and 0.28%, IR drop of both levels added
       1.860% (VDD) and 1.878% (VSS), no withdrawn macro in 7 files
   * - ``tests/scan/run_flush.py``
     - all 10 chains of the top (22,608 flops, the partition's netlist in
       all four places) and both of the partition flush; with the
       partition's core chain cut that chain fails alone
   * - ``scripts/flat_timing.py``
     - pass in both modes at the slow and fast corners, see *Flat timing*
   * - ``tests/xcheck/run_xcheck.sh``
     - pass, no unknown control output from edge 4 to edge 887

Hand-off and release runs
=========================

``make handoff`` in the run's checkout, after ``make signoff``, wrote every
view of both levels from the routed databases in 8.5 minutes and passed
its own 58 checks at each level. The manifest names commit 6a0319d with one
tracked file changed, ``runs/signoff.csv``, which the sign-off runs had
just written, and both sign-off verdicts as PASS.

``signoff run --release`` in the same checkout, each with ``--out`` of its
own:

.. code-block:: text

   SIGNOFF PASS fce_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In a release run the extra benches do not count: the partition's mutants
read 29 of 30 and 16 of 20 in control without its partition bench, and the
top's 27 of 30 and 19 of 20 in control without its probes, above the limits of 85% and 70%.
Release 1.1 is commit 6a0319d with this run.

CI
==

``.ci/run`` on a clean clone of commit 6a0319d, with an empty ``HOME``,
while the two release runs and ``make hold-buffers`` shared the machine,
failed one of its nine parts: the top's mutant run stopped with ``prlimit:
failed to execute ... Text file busy`` when its first bench script was
started, and eight parts passed (950 s of parts). The same part passed in
every earlier CI run. On a clean clone of commit eb5aeaa, which adds only
this run's records to 6a0319d, with the machine otherwise idle,
``.ci/run`` passed all nine parts (655 s of parts, 15 minutes in all).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - routed-4
     - routed-5
   * - ``fce_rx`` verdict
     - PASS
     - PASS
   * - ``fce_top`` verdict
     - PASS
     - PASS
   * - ``fce_rx`` setup / hold (ps)
     - +20.6 / +2.3
     - +5.86 / +5.94
   * - ``fce_top`` setup / hold (ps)
     - +26.8 / +1.32
     - +37.2 / +3.32
   * - ``fce_top`` scan links under 5 ps / under 10 ps
     - 5 / 170
     - 1 / 21
   * - ``fce_top`` worst hold outside scan links (ps)
     - +13.9
     - +16.9
   * - ``fce_rx`` clock slew / port skew (ps)
     - 43.4 / 37.8
     - 51.1 / 44.1
   * - ``fce_top`` clock slew / port skew (ps)
     - 45.4 / 39.2
     - 41.3 / 31.1
   * - ``fce_top`` IR drop VDD / VSS
     - 1.466% / 1.532%
     - 1.465% / 1.530%
   * - hold buffers, top / partition
     - 7,616 / 3,818
     - 8,166 / 3,566
   * - power, top / partition (mW)
     - 246.7 / 44.7
     - 246.6 / 44.7
   * - flat timing
     - FAIL (hold -0.05 ps at ``scan_out[8]``, slow corner)
     - PASS (hold +3.32 ps at the fast corner, +31.46 ps at the slow)
   * - ``make signoff`` exit status
     - 2 (flat timing)
     - 0

Pictures: ``runs/pictures/fce_rx_route.png`` (M2 to M6) and
``runs/pictures/fce_top_route.png`` (M2 to M7, the partitions drawn as
their abstracts), both from this run.
