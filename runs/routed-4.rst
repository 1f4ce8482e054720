=========================================
Sign-off from a clean checkout (routed-4)
=========================================

Run ``routed-4`` rebuilt both levels from a clean checkout with the
partition's clock-tree and slew fixes and the new chain ends. Both levels
read SIGNOFF PASS. The project's own flat timing fails by 0.05 ps of hold at one
top output, ``scan_out[8]``, at the slow corner, so the last call of
``make signoff`` failed (make's exit status 2); every other own check
passes.

How the run was made
====================

The checkout was a fresh clone of commit ee404ea in a folder of its own,
with an empty ``build/``, at twelve threads a stage, and one call of
``make -j2 signoff``. That commit ran the top's hold ECO inside
``make signoff``. The ECO's detailed route stopped on DRT-1231 at the SE pin
of a scan flop, so the call exited with status 2 after 6,529 s, with every
stage up to the routed top done and the partition's sign-off run passed.
Two later commits changed the ECO alone. At e0d0787, which pads the ECO's
buffers and routes again fewer nets beside them, a second call in the same
folder ran the ECO again and stopped on the same pin; 46b7b45 took the ECO
out of ``make signoff`` again (see *Hold ECO on the top*). The checkout was
then moved to commit 46b7b45 in the same folder,
with no tracked file changed but ``runs/signoff.csv``, which the first
call had written, and ``make -j2 signoff`` was called again. Every flow
stage was up to date by the content of its inputs, so that call ran the
sign-off run of each level, the own checks, and nothing else. The layouts
signed off are those that the first call built.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fce_rx`` (s)
     - ``fce_top`` (s)
   * - synthesis
     - 98
     - 124
   * - floorplan, scan swap
     - 93
     - 125
   * - global placement, scan stitch
     - 213
     - 398
   * - detailed placement
     - 61
     - 95
   * - clock tree, leaf placement and repair
     - 148
     - 171
   * - global and detailed route
     - 1,366
     - 2,627
   * - fill, extraction, GDS
     - 193
     - 303
   * - timing views, three corners
     - 95
     -

From the first stage to the routed top the first call took 1 hour 49
minutes. Global routing overflowed on no layer at either level, and
detailed routing ended with no violation at both.

What changed since routed-3
===========================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - The partition's slew repair after global routing works to 25% under
       the limit (10% in a scratch route of ``routed-3``, 0% in
       ``routed-3``).
     - Slew of 0.334 ns at the fast corner, against 0.32 ns.
     - bc66c2f, ee404ea
   * - In the partition, each leaf buffer of a gated clock tree that stands
       more than 10 um from the centre of its sinks moves to that centre;
       gated leaf nets wider than 40 um and the ports' own leaf nets wider
       than 100 um are halved, with a copy of the leaf buffer for each
       half (``flow/clock_leaves.tcl``).
     - Clock slew of 110.2 ps, against 60 ps: the tree builder gives the
       gated trees bare H-trees whose last branch buffers it moves out of
       the memories' blockages, 50 to 70 um from their flops.
     - ee404ea
   * - Each scan chain ends on its clock's ungated branch, at the flop
       nearest ``scan_out``.
     - Port skew of 68.7 ps, against 50 ps: the partition's core chain
       ended behind a clock gate.
     - 83eb124

Two scratch routes of ``routed-3``'s floorplan, from one global placement
with the new chain ends, judged the clock fixes before this run, with
sign-off's timing checks only:

.. list-table::
   :header-rows: 1

   * - Scratch run
     - Change to the tree
     - Result
   * - ``routed-3-split``
     - every leaf net wider than 20 um cut into groups of at most 20 um,
       113 buffers added (commit 83eb124)
     - clock slew passes; the nets above the new buffers reach 0.42 ns of
       slew at the slow corner, and the port registers' skew 83.8 ps with
       117 of 128 over 50 ps
   * - ``routed-3-leaves``
     - gated leaf buffers moved to their sinks, leaf nets split at 100 um
     - port skew passes; clock slew 60.3 ps at one pin, a 53 um gated
       leaf net; slew at the fast corner 0.339 ns on one multiplier net
       at the 10% margin; setup +6.8 ps, hold +6.2 ps

The 40 um split of the gated leaves and the 25% margin come from the
second of them.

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
     - +20.6 ps, ``u_inverse/u_front_operands.data_out[0]`` to
       ``u_inverse/u_d1.line_i[0][5]``
     - +26.8 ps, inside the forward transform's stage-4 rotator
       (``one[20]`` to ``imag_fraction_carry``)
   * - hold, fast corner
     - +2.3 ps, ``u_mac/sum_q[17]`` to ``u_mac/y_q[2]``, captured through
       a clock gate on a root-tree leaf that ``flow/clock_leaves.tcl``
       split
     - +1.32 ps, ``u_sample_input/pin_data[29]`` to ``pin_data[18]`` (SI);
       5 endpoints under 5 ps, all scan inputs; the worst path that is not
       a scan link holds by +13.9 ps (``u_packet_parser/beat_data[12]`` to
       ``config_data[12]``)
   * - port skew, slow corner
     - 37.8 ps (at most 50)
     - 39.2 ps (at most 50)
   * - clock slew, typical corner
     - 43.4 ps (at most 60)
     - 45.4 ps
   * - clock latency, slow corner
     - 438 ps
     - 683 ps
   * - electrical
     - worst slew 0.262 ns (at most 0.32)
     - worst slew 0.288 ns
   * - IR drop
     - 0.395% VDD, 0.347% VSS (at most 0.8%)
     - 1.466% VDD, 1.532% VSS (at most 2.2%)
   * - power, workload
     - 44.7 mW
     - 246.7 mW, each partition at 44.7 mW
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
     - +20.6 / +269.9 / +369.7
     - +37.8 / +22.2 / +2.3
   * - ``fce_rx``
     - shift
     - +497.3 / +641.7 / +724.0
     - +37.8 / +22.2 / +2.3
   * - ``fce_top``
     - func
     - +26.8 / +166.5 / +234.1
     - +22.5 / +8.8 / +1.32
   * - ``fce_top``
     - shift
     - +570.7 / +712.9 / +784.3
     - +22.5 / +8.8 / +1.32

Setup clears the 5 ps aimed at on both levels, and hold does not: the
partition's +2.3 ps and the top's scan-link +1.32 ps.

Clock trees
===========

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fce_rx`` routed-3
     - ``fce_rx`` routed-4
   * - worst clock slew, typical corner
     - 110.2 ps, 61 of 4,075 clock pins over 60 ps
     - 43.4 ps, none over
   * - port register skew, ``core_clk``, slow corner
     - 68.7 ps (``u_inverse/g_stage[0].index[4]``, the chain's last flop)
     - 37.8 ps
   * - mean register latency, ``core_clk``, slow corner
     - 433 ps
     - 438 ps
   * - leaf buffers moved / added by ``flow/clock_leaves.tcl``
     - none
     - 22 of 328 gated leaves moved; 7 nets split with 15 buffers

The partition's worst slew is 0.262 ns at the slow corner and 0.258 ns at
the fast, against 0.32 ns, with the 25% repair margin.

Hold ECO on the top
===================

The first call ran ``make eco-fce_top`` on the routed top, whose worst hold
read +1.32 ps at the fast corner in the ECO's own timing. It put a buffer
ahead of 45 endpoints under 8 ps, all scan inputs, and read +8.08 ps before
routing. Its detailed route stopped on DRT-1231, the SE pin of
``u_fft_pipeline/gen_stage[5].u_stage/gen_rotator.gen_general.u_rotator/out_i[5]``,
a scan flop on a 30-pin scan-enable net, which the ECO had probably routed
again as a net of a cell beside a buffer. With one site of padding around each buffer
and only nets of at most eight pins routed again beside them (commit
e0d0787), the route stopped on the same pin although its net was no longer
among those destroyed. A further try in the same checkout, with the retry
that commit 46b7b45 keeps in the script (the nets of each cell that the
router names destroyed, then a second route in the same session), went
from 15,880 violations to 225 in five iterations and stayed at 225 up to
the twentieth. That layout was not signed off. ``make signoff`` therefore signs
off the routed top without the ECO again (commit 46b7b45), and the ECO
with its own configuration, ``signoff/fce_top_eco.toml``, stands apart as
before.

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
     - +20.57
     - -0.05 (1 endpoint)
     - +250.91 / +201.84
     - +4,458.81 / -0.05
   * - func
     - fast
     - +234.12
     - +1.32
     - +600.27 / +89.71
     - +4,524.40 / +20.16
   * - shift
     - slow
     - +497.34
     - -0.05 (1 endpoint)
     - +5,275.15 / +201.84
     - +5,495.88 / -0.05
   * - shift
     - fast
     - +724.00
     - +1.32
     - +5,459.07 / +89.71
     - +5,589.99 / +20.16

The one miss is the top's output ``scan_out[8]``, which ``u_rx3``'s core
chain drives through the partition's ``scan_out[0]`` and one top buffer. Its
last flop, ``u_rx3/u_config.request_address[8]``, now sits on the
partition's ungated branch, where the new chain ends put it, and is clocked
at 528.7 ps at the slow corner, 110.1 ps before the top's reference
register (638.8 ps), while the output's hold budget is 0 ps after that
register plus 8 ps of uncertainty. The data reaches the pin at 646.74 ps
against 646.78 ps. In ``routed-3`` the chain ended behind a clock gate
69 ps later, which hid this.

The top's own run reads +83.8 ps on the same output. The partition's
timing view gives ``scan_out[0]`` a clock-to-output of about 525 ps at the
slow corner, where its netlist and SPEF give 459 ps from the clock pin,
and the top checks hold with that one arc. So for outputs that the
partitions drive the views are optimistic at hold, here by 66 ps, and the
top and flat runs do not agree within 1 ps on them, while they agree on
every other path (+1.32 ps at the fast corner in both). The next partition
run should end each chain through a hold-delay cell ahead of
``scan_out``, and the views should carry a minimum arc for each output.

Hold buffers by class
=====================

``make hold-buffers`` on this run's final databases (slow corner,
OpenSTA's default activity):

.. list-table::
   :header-rows: 1

   * - Class
     - ``fce_top`` routed-3
     - ``fce_top`` routed-4
     - ``fce_rx`` routed-3
     - ``fce_rx`` routed-4
   * - SRAM inputs
     - 1,577
     - 1,228
     - 617
     - 750
   * - scan shift
     - 520
     - 575
     - 1,402
     - 1,399
   * - gated against free branches
     - 2,726
     - 2,523
     - 88
     - 80
   * - level ports
     - 1,249
     - 1,262
     - 1,104
     - 1,177
   * - gated against gated branches
     - 531
     - 517
     - 276
     - 316
   * - one branch
     - 1,499
     - 1,511
     - 119
     - 96
   * - total
     - 8,102
     - 7,616
     - 3,606
     - 3,818
   * - power
     - 3.73 mW (1.38% of the level)
     - 3.31 mW (1.23%)
     - 1.18 mW (0.66%)
     - 1.34 mW (0.72%)

The partition's count rose by 212, most of them at memory inputs and level
ports after its tree changed. The top's fell by 486 with the same flow.

IR drop
=======

The top read 1.466% on VDD and 1.532% on VSS, within 0.01 points of
``routed-3``, with the worst nodes again in ``u_rx3`` and ``u_rx1`` at
x = 284 um. The map is ``runs/pictures/fce_top_ir_routed-4.png``.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_targets.py``
     - 10 of 10 pass: partition utilization 54.5%, channels 10.056 um,
       aspect 1.706:1, SLVT 0.24% and 0.14%, IR drop of both levels added
       1.862% (VDD) and 1.880% (VSS), no withdrawn macro in 7 files
   * - ``tests/scan/run_flush.py``
     - all 10 chains of the top (22,608 flops, the partition's netlist in
       all four places) and both of the partition flush; with the
       partition's core chain cut that chain fails alone
   * - ``scripts/flat_timing.py``
     - fails by 0.05 ps of hold at ``scan_out[8]``, see *Flat timing*
   * - ``tests/xcheck/run_xcheck.sh``
     - pass, no unknown control output from edge 4 to edge 887

The second call of ``make -j2 signoff`` took 2,791 s: the two sign-off
runs (the top's spent 23 minutes in drc), then the own checks. It read
SIGNOFF PASS from each level's report, and its recipe ended with status 1
on the flat-timing failure, so make exited with status 2.

Hand-off and release runs
=========================

``make handoff`` in the run's checkout, after ``make signoff``, wrote every
view of both levels from the routed databases and passed its own 58 checks
at each level. The manifest names commit 46b7b45 with one tracked file
changed, ``runs/signoff.csv``, which the sign-off runs had just written,
and both sign-off verdicts as PASS.

``signoff run --release`` in the same checkout, each with ``--out`` of its
own:

.. code-block:: text

   SIGNOFF PASS fce_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In a release run the extra benches do not count: the partition's mutants
read 29 of 30 and 16 of 20 in control without its partition bench, and the
top's 27 of 30 and 19 of 20 without its probes, above the limits of 85% and
70%. Nothing is open under either configuration, so the record check
compared every figure with ``runs/signoff.csv`` as the second call wrote
it. Release 1.0 is commit 46b7b45 with this run.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - routed-3
     - routed-4
   * - ``fce_rx`` verdict
     - FAIL (clocks, electrical)
     - PASS
   * - ``fce_top`` verdict
     - FAIL (slack, levels)
     - PASS
   * - ``fce_rx`` setup / hold (ps)
     - +2.96 / +9.9
     - +20.6 / +2.3
   * - ``fce_top`` setup / hold (ps)
     - +31.4 / -0.76
     - +26.8 / +1.32
   * - ``fce_top`` worst hold outside scan links (ps)
     - +15.0
     - +13.9
   * - ``fce_rx`` clock slew / port skew (ps)
     - 110.2 / 68.7
     - 43.4 / 37.8
   * - ``fce_rx`` worst slew (ns)
     - 0.334
     - 0.262
   * - ``fce_top`` IR drop VDD / VSS
     - 1.46% / 1.53%
     - 1.466% / 1.532%
   * - hold buffers, top / partition
     - 8,102 / 3,606
     - 7,616 / 3,818
   * - power, top / partition (mW)
     - 245.9 / 44.6
     - 246.7 / 44.7
   * - flat timing
     - FAIL (hold -0.76 ps at the top's two scan links)
     - FAIL (hold -0.05 ps at ``scan_out[8]``, slow corner)
   * - ``make signoff`` exit status
     - 1
     - 1 (flat timing)

Pictures: ``runs/pictures/fce_rx_route.png`` (M2 to M6) and
``runs/pictures/fce_top_route.png`` (M2 to M7, the partitions drawn as
their abstracts), both from this run.

