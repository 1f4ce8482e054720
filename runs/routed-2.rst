=========================================
Sign-off from a clean checkout (routed-2)
=========================================

Run ``routed-2`` rebuilt both levels from a clean checkout to GDS with
``make -j2 signoff`` and ran the whole sign-off on each, then the project's
own checks. Both levels read SIGNOFF PASS.

How the run was made
====================

The checkout was a fresh clone in a folder of its own, with an empty
``build/``. The RTL is the frozen RTL (commit b474bb9 and later, which
change no RTL file). The flow is that of commit b02ac38: twelve threads a
stage, 10 ps of setup margin at both levels and 15 ps of hold margin,
chains stitched one clock branch at a time, the top's transmit pins kept
2 um clear of the input buffers, and far port buffers returned to their
pins at the top. The run went in two make calls in the same checkout:

1. ``make -j2 abstract-fce_rx synth-fce_top`` at commit b02ac38: the
   partition to GDS and its three timing views, one corner a session, and
   the top's synthesis beside it.
   The partition's synthesis came from a first start of that call at
   commit 5e9246e, stopped during the floorplan; its inputs are the same
   at b02ac38, so the second start read it as up to date.
2. ``make -j2 signoff`` at commit 10f5e58, which differs from b02ac38 only
   in the sign-off configuration, the Makefile's sign-off targets, the
   flat-timing script and the pending list. Every stage of the first call
   read as up to date. The partition's sign-off run went beside the top's
   flow, on the partition's routed views (``ABSTRACT_STAGE=6_final``).

The partition's sign-off run in that call read SIGNOFF FAIL: its slack,
clocks and electrical checks passed and failed only on their rows in
``signoff/pending``, left from ``routed-1``. The rows were removed (commit
de9993a) and the partition's run was made again on the same layout
(``signoff run signoff/fce_rx.toml --record``), before the top's run
started: SIGNOFF PASS. The top's run read that report for its levels check.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fce_rx`` (s)
     - ``fce_top`` (s)
   * - synthesis
     - 224
     - 289
   * - floorplan, scan swap
     - 177
     - 282
   * - global placement, scan stitch
     - 546
     - 1,000
   * - detailed placement
     - 142
     - 160
   * - clock tree and repair
     - 253
     - 485
   * - global and detailed route
     - 3,440
     - 4,387
   * - fill, extraction, GDS
     - 293
     - 475
   * - timing views, three corners
     - 160
     -

Global routing overflowed on no layer at either level, and detailed
routing ended with no violation at both. The top's global placement ran
beside the partition's sign-off run, and its time shows it. From the first
stage to the top's sign-off verdict the run took about 4 hours 15 minutes,
and the own checks 15 minutes more.

Scan and hold repair
====================

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Clock branches
   * - ``fce_rx`` bit 0
     - ``core_clk``
     - 4,016
     - 45
   * - ``fce_rx`` bit 1
     - ``sample_clk``
     - 46
     - 3
   * - ``fce_top`` bit 0
     - ``core_clk``
     - 6,088
     - 20
   * - ``fce_top`` bit 1
     - ``sample_clk``
     - 256
     - 2

Each chain now takes the flops of one clock branch by location before it
goes on to the nearest branch left. Hold repair after the tree added 1,943
buffers in the partition (3,674 in ``routed-1``) and 6,852 at the top
(9,651), with the top's hold margin raised from 10 to 15 ps; repair after
global routing added 121 (528) and 314 (579). The partition's detailed
route took 57 minutes against 107.

The top moved 20 port buffers back to their pins after global placement,
among them those of the scan ports on the south edge, which the placer had
taken up to 256 um away toward the partitions.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - ``fce_rx``
     - ``fce_top``
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed
   * - not applicable
     - frozen, antenna (the kit has no antenna rules), rebuilt, levels (no
       hardened block inside), goals, faults, record (figures written)
     - frozen, antenna, rebuilt, faults, record (figures written)
   * - setup, func, slow corner
     - +46.7 ps, ``u_inverse/u_wide_a.data_out[24]`` to
       ``u_inverse/u_d5.line_q[0][0]``
     - +33.5 ps, inside the forward transform's stage-2 rotator
       (``one[17]`` to ``imag_fraction_carry``)
   * - hold, fast corner
     - +8.3 ps, ``u_mac/delay_q[1][3]`` to ``u_mac/input_q[4]`` (SI)
     - +0.045 ps, ``u_packet_parser/config_data[13]`` to
       ``u_config_distribution/g_pair[1].data[13]``
   * - port skew, slow corner
     - 42.2 ps (at most 50)
     - 17.7 ps
   * - clock slew, typical corner
     - 53.6 ps (at most 60)
     - 46.9 ps
   * - clock latency, slow corner
     - 425 ps
     - 641 ps
   * - electrical
     - worst slew 0.266 ns (at most 0.32)
     - worst slew 0.293 ns (``wire5513/A``)
   * - IR drop
     - 0.395% (at most 0.8%)
     - 2.19% VDD, 2.13% VSS (at most 2.2%), on the bump points
   * - power, workload
     - 44.3 mW
     - 244.7 mW, each partition at 44.3 mW
   * - drc
     - 0 violations
     - 0 violations on 279 of 1,392 windows
   * - routing, lvs
     - pass (lvs by tracing, since the kit has no LVS deck)
     - pass
   * - rtl
     - pass, 70 of 12,521 points on 20,000 random cycles
     - pass
   * - coverage
     - 100% lines, 100% branches
     - 100% lines, 99.4% branches
   * - mutants
     - 96.7% of all, 80% of control
     - 86.7% of all, 95% of control

Wall time of the runs: 20 minutes for the partition, 54 for the top, whose
drc took 47.

The top's hold slack at the fast corner is 0.045 ps, on the configuration
bus from the packet parser into the distribution registers. It passes, with
no margin.

Flat timing
===========

``make flat-timing`` timed the top's netlist with the partition's netlist
in all four places and every SPEF, reading the constraints that the top's
sign-off run wrote for each mode and corner (so the port budgets count from
the same register) and then ``constraints/fce_top/flat.sdc``:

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
     - -17.55
     - 7
     - +6.44
     - 0
   * - func
     - fast
     - +216.86
     - 0
     - -1.37
     - 2
   * - shift
     - slow
     - +488.55
     - 0
     - +6.44
     - 0
   * - shift
     - fast
     - +729.45
     - 0
     - -1.37
     - 2

The setup misses run from ``u_reset_control/g_partition_core[1].restart_n``
into the enables of the clock gates of ``u_rx1``'s inverse transform
(``u_z9``, ``u_narrow_gate``, ``u_wide_gate``, ``u_d4``). The partition's
timing view does not carry those gating checks, so the top's run does not
see them. The hold misses are the two configuration-bus paths whose slack
is 0.045 ps in the top's own run; flat, the partitions load the top's clock
tree with their own trees, and the top's registers move by a few
picoseconds. The run is listed as ``flat_timing`` in ``signoff/pending``.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_targets.py``
     - 10 of 10 pass: partition utilization 54.3% (target 53% +/- 2),
       channels 10.056 um, aspect 1.706:1, SLVT 0.17% and 0.33%, IR drop
       2.583% (VDD) and 2.481% (VSS) with every SRAM at Liberty plus
       1.5 mW, no withdrawn macro in 7 files
   * - ``tests/scan/run_flush.py``
     - all 10 chains of the top (22,592 flops, the partition's netlist in
       all four places) and both of the partition flush; with the
       partition's core chain cut at flop 2,008 that chain fails alone
   * - ``scripts/flat_timing.py``
     - fails, see *Flat timing*
   * - ``tests/xcheck/run_xcheck.sh``
     - pass, no unknown control output from edge 4 to edge 887

``make -j2 signoff`` ended with exit status 1, for two reasons: flat timing
failed, and the status file of the partition's sign-off run held the exit
code of its first run in that call (1, on the stale pending rows). The
repeated run of the partition passed, but was not made by make.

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
     - 375.840 x 60.480, offset (1.080, 0.540)
     - 478.224 x 279.180, y 0.540 to 279.720
   * - utilization
     - 54.3% (``check_targets.py``); 54.3% as sign-off counts it
     - 80.1% of the core, partitions included
   * - cells placed
     - 35,344
     - 55,985, and the four partitions
   * - synthesised cells
     - 32,968
     - 48,243
   * - SLVT share
     - 0.17%
     - 0.33%

The partitions stand at x = 95.040 to 473.040 um, and at y = 1.920,
73.536, 145.152 and 216.768 um (``u_rx3`` to ``u_rx0``), 61.560 um high
with 10.056 um channels.

Pictures: ``runs/pictures/fce_rx_route.png`` (M2 to M6) and
``runs/pictures/fce_top_route.png`` (M2 to M7, the partitions drawn as
their abstracts).
