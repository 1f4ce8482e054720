=========================================
Hold recovery and release 1.2 (routed-6)
=========================================

Release 1.1 (run ``routed-5``) held every path and paid for it with
8,166 hold buffers at the top and 3,566 in each partition. Run
``routed-6`` rebuilds both levels with the hold need taken at its causes:
the scan chains follow the clock tree, the partition's memories are
clocked early, the partition's ports have minimum budgets from flat
timing, and each repair margin comes from the measured loss between the
flow's estimate and sign-off.

The run did not sign off. The partition reads SIGNOFF PASS, and so does its
release run. The top fails one check, the clock slew limit at one flop's
clock pin (76.7 ps at the typical corner, against 60 ps), which the tree
builder hung on a trunk net of the sample clock. Everything else that was
aimed at holds at both levels: setup and hold of at least +5 ps in every
mode and corner and in flat timing, the power, the drop, the partition's
utilization and every own check. The hold buffers fell to 1,974 in the
partition and 4,445 at the top, 45% and 46% fewer, short of the half that
was aimed at. Release 1.1 stays the signed-off release.

Why the hold buffers were there
===============================

A clean checkout of release 1.1's commit was built again at the same
thread count and gave the same hold buffers and power as ``routed-5``
(8,166 and 3.49 mW at the top, 3,566 and 1.20 mW in the partition).
``make hold-need`` then timed each repaired endpoint of its routed
databases at the fast corner, as built and with every hold buffer taken
out (``remove_buffers``, placement estimates with the clock wires on M5, as
the flow's tree stage estimates them). The tables give medians over each
class's repaired endpoints, in ps. Need is the hold slack without the
buffers, negated, so a negative need means that the endpoint held without
them. Skew is the capture clock's late arrival less the launch clock's
early one as built, and credit is the reconvergence credit that returns
part of it. Surplus is the slack as built less the 5 ps aimed at, and the
last column is the share of the buffers' delay that sign-off needed.

.. list-table:: ``fce_rx``, rebuild of release 1.1
   :header-rows: 1

   * - Class
     - Buffers
     - Need
     - Worst need
     - Skew / credit
     - Library hold
     - Surplus
     - Needed
   * - scan shift
     - 1,375
     - -12.1
     - 71.2
     - 40.2 / 34.1
     - 4.7
     - 20.1
     - 15%
   * - SRAM inputs
     - 637
     - -13.6
     - 47.4
     - 48.4 / 7.1
     - 50.0
     - 33.2
     - 37%
   * - level ports
     - 1,145
     - -269.0
     - 84.1
     - 43.0 / 0
     - -4.9
     - 240.8
     - 6%
   * - gated against free branches
     - 69
     - -3.2
     - 57.8
     - 74.7 / 7.1
     - 4.4
     - 23.6
     - 40%
   * - gated against gated branches
     - 219
     - -35.9
     - 29.1
     - 52.5 / 17.1
     - 3.1
     - 38.9
     - 21%
   * - one branch
     - 121
     - -14.9
     - 43.3
     - 42.7 / 30.3
     - 4.7
     - 22.0
     - 9%

.. list-table:: ``fce_top``, rebuild of release 1.1
   :header-rows: 1

   * - Class
     - Buffers
     - Need
     - Worst need
     - Skew / credit
     - Library hold
     - Surplus
     - Needed
   * - scan shift
     - 1,225
     - -10.9
     - 42.8
     - 51.7 / 49.4
     - 4.9
     - 18.0
     - 7%
   * - SRAM inputs
     - 1,247
     - -9.3
     - 39.3
     - 7.9 / 8.7
     - 50.0
     - 29.6
     - 39%
   * - level ports
     - 1,191
     - -181.1
     - 74.8
     - 47.2 / 0
     - -4.2
     - 196.6
     - 4%
   * - gated against free branches
     - 2,413
     - -12.1
     - 30.8
     - 53.3 / 0
     - 4.7
     - 29.9
     - 24%
   * - gated against gated branches
     - 516
     - -13.7
     - 18.6
     - 53.3 / 14.3
     - 2.5
     - 30.5
     - 30%
   * - one branch
     - 1,574
     - -23.8
     - 21.8
     - 51.4 / 52.3
     - 4.6
     - 29.0
     - 0%

The causes, class by class:

- Scan shift. A link between two flops of one leaf holds by about 15 ps
  unrepaired (clock-to-output 28 ps, less the scan input's hold of about
  5 ps and the 8 ps of hold uncertainty), just above the partition's
  repair margin of 15 ps. The chains ran by location within each clock
  gate's branch and crossed leaves at nearly every step, and each crossing
  added the late-against-early derate of the clock stages below the
  parting point (``u_mac/u_multiplier/two_q[5]`` to ``negate_q[0]``: 104 ps
  of skew as built against 22 ps of credit, 8 buffers). In the partition
  1,202 of 4,067 links took buffers, and sign-off needed 15% of their
  delay. At the top the links were repaired to 10 ps and again to 12 ps,
  and sign-off needed 7%.
- SRAM inputs. The memory models ask 50 ps of hold on every input. The
  partition's tree clocked its coefficient memories 44 ps after the
  configuration registers that write them (``u_config.write_data[0]``
  at 293 ps, the memory at 337 ps), so each input needed 40 ps and more.
  The top already clocks its memories four delay buffers early.
- Level ports. Most endpoints of this class are the scan-enable pins
  (``scan_en`` to SE), which hold by 200 ps and more. The need is at the
  data inputs. In the partition every minimum budget was zero, so the
  flow padded ``spectrum_i[17]`` to ``u_mac/input_i[17]`` with 11 buffers
  (139 ps) for data that the top sends 59 ps or more after the reference
  clock. At the top, ``tx0_i[0]`` to ``u_sample_input/pin_data[0]`` took
  10 buffers (113 ps): the input budget counts from the reference
  register's early clock, and the capture register's late clock came
  63 ps after it as built, most of it the 5% derates on 300 ps of
  latency. The specification's budgets stand, and the top's register
  clocks are left as they are.
- Gated against free and gated against gated branches. At the top the
  branches part at the root, so the credit is zero and about 40 ps of
  derate on the 420 ps of insertion is never returned. The branches are
  level with each other within about 15 ps at the fast corner. Most of
  the 2,413 buffers came from the 30 ps repair margin after global
  routing: the median endpoint held by 12 ps without them.
- One branch. The credit returns most of the skew, and the median
  endpoint held by 24 ps without buffers. All 1,574 buffers at the top
  were bought for the 30 ps margin, and sign-off needed none of their
  delay.

What changed
============

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - After the tree, each scan chain is stitched again depth first along
       its clock's tree, the branch with the latest mean arrival first
       (``fce_scan::restitch``), and each link longer than 20 um leaves its
       flop through a ``BUFx2_ASAP7_75t_L``.
     - Neighbours in a chain share a leaf, so a link holds by its own
       clock-to-output. The buffer keeps a long scan wire off the flop's
       functional path.
     - cb29cbe, f9dd249
   * - The partition repairs its scan links apart, to 10 ps after the tree
       and 13 ps after global routing (``flow/post_global_route.tcl``,
       shared with the top).
     - The links lost at most 7.8 ps from the global-route estimate to
       extraction, against 11.2 ps for the other paths.
     - cb29cbe
   * - The partition clocks each memory up to two delay buffers early where
       its inputs keep 60 ps of setup (``flow/macro_clock_lead.tcl``,
       shared with the top, which moves four).
     - 50 ps of memory input hold, see above. The stage 6 memory of the
       inverse transform has 1.7 ps of setup to spare and stays.
     - cb29cbe
   * - The partition's minimum budgets are 40 ps on the core-domain inputs,
       25 ps on the sample-domain inputs and -10 ps on the receive
       outputs, in place of zero (*Partition port budgets*).
     - Flat timing gives 58.6 ps, 39.9 ps and -26.3 ps.
     - f23acc2
   * - The top repairs hold to 20 ps after global routing, in place of
       30 ps.
     - The endpoints lost 14.6 ps at the 99.9th percentile from that
       estimate to extraction.
     - cb29cbe
   * - The partition repairs setup to 15 ps, and halves its own-tree leaf
       nets wider than 75 um.
     - The first run of this release failed the partition's sign-off
       (see below).
     - f9dd249, f44f00e
   * - The top's hold ECO (``make eco-fce_top``,
       ``signoff/fce_top_eco.toml``) is removed.
     - It never routed clean (DRT-1231 in ``routed-4``), and the top now
       holds by its own margins.
     - cb29cbe

Repair margins
==============

``make hold-gap`` times a level's global-routed database on the flow's own
estimate and again with its final parasitics, at the fast corner, and
gives how far each endpoint's hold slack falls. It takes the endpoints
within 10 ps of release 1.1's margin after global routing (under 25 ps in
the partition, under 40 ps at the top), scan inputs apart. Figures in ps:

.. list-table::
   :header-rows: 1

   * - Level and endpoints
     - Release 1.1 rebuild: median / 99% / 99.9% / worst
     - ``routed-6``: median / 99% / 99.9% / worst
   * - ``fce_rx``, scan inputs
     - 0.6 / 4.7 / 7.2 / 7.8
     - 0.5 / 3.5 / 8.6 / 10.0
   * - ``fce_rx``, other endpoints
     - 0.8 / 6.8 / 9.5 / 11.2
     - 0.6 / 7.3 / 9.6 / 10.2
   * - ``fce_top``, scan inputs
     - 0.9 / 12.7 / 19.9 / 26.2
     - 0.3 / 5.5 / 11.1 / 22.1
   * - ``fce_top``, other endpoints
     - -2.7 / 11.1 / 14.6 / 19.3
     - -1.9 / 13.5 / 18.0 / 19.8

Each margin covers the 99.9th percentile of its level's loss and the 5 ps
aimed at, rounded: the partition's 15 ps (9.5 + 5) and 13 ps on its
scan links (7.8 + 5), and the top's 20 ps (14.6 + 5). The top's scan
links keep 12 ps. Their loss above was measured on release 1.1's chains,
whose links crossed branches with long wires, and the links of the new
chains run within a leaf or between neighbouring leaves. The flow
configuration of each level says what each margin covers.

The first run of this release
=============================

A first clean checkout, of commit 08096cf, routed the partition and
failed its sign-off run on two checks, and was stopped while the top was
placed:

.. code-block:: text

   setup/func/SS  -0.004353 ns, u_inverse/u_front_operands.data_out[14] to u_inverse/u_d1.line_i[0][5]
   slew/func/TT   63.78 ps (at most 60), u_mac/y_valid/CLK; 1 of 4075 pins over

The new chain took the operand register's scan link 15 fF long, and its
clock-to-output rose to 114 ps at the slow corner. That path lost 15 ps
from the global-route estimate to sign-off. The leaf net of
``u_mac/y_valid`` was the same as in ``routed-5`` (six sinks over 78 um),
routed differently. Commit f9dd249 buffers every scan link longer than
20 um at its flop, halves the partition's own-tree leaf nets wider than
60 um and repairs the partition's setup to 15 ps. On the same placement a
split at 60 um halved nine nets and cost 240 more hold buffers after the
tree, so commit f44f00e splits at 75 um, which halves three nets, the
78 um one among them, for 132. That run's partition had 1,770 hold
buffers, 53.9% utilization and 44.4 mW on the workload.

How the run was made
====================

The checkout was a fresh clone of commit f44f00e in a folder of its own,
with an empty ``build/``, at twelve threads a stage. One call of
``make -j2 signoff`` built both levels, ran the sign-off run of each with
``--record`` and the own checks, and exited with status 2 after 2 hours 16 minutes, because the top read
SIGNOFF FAIL. The specification's locked limits were not reachable from
the checkout's folder when the partition's sign-off run started, so
that run reports the lock check as not applicable. They were linked
before the top's sign-off run, which compared the lock, and
``signoff run signoff/fce_rx.toml --only lock`` on the same checkout then
read ``PASS lock 3 of 3 items passed``. The release runs compared it at
both levels.

Scan chains along the tree
==========================

After the tree, ``fce_scan::restitch`` reads each chain's flops, finds its
first and last flop in the database, and joins the others depth first
along the clock tree from the clock port, the branch with the latest mean
clock arrival at the fast corner first. Links that leave a leaf go from a
later clock to an earlier one wherever the tree allows. The chain's last
flop, the port register that drives ``scan_out``, keeps its place.

.. code-block:: text

   scan: chain 0 stitched again along the core_clk tree, 4018 flops, 165 links over 20 um through BUFx2_ASAP7_75t_L
   scan: chain 1 stitched again along the sample_clk tree, 49 flops, 1 links over 20 um through BUFx2_ASAP7_75t_L
   scan: chain 0 stitched again along the core_clk tree, 6086 flops, 192 links over 20 um through BUFx2_ASAP7_75t_L
   scan: chain 1 stitched again along the sample_clk tree, 254 flops, 14 links over 20 um through BUFx2_ASAP7_75t_L

Two orders were tried first, on release 1.1's placement of the partition,
and dropped. Sorting all flops by clock arrival in 5 ps bands raised the
scan links' hold buffers after the tree from 1,214 to 1,961, and a nearest
neighbour walk within 8 ps of the latest flop left to 1,293: both joined
flops of different leaves, whose links lose the late-against-early
derates of the stages below the parting point, which the arrival alone
does not show. The tree order took them to 153 at the same 15 ps margin,
and to 34 with the links' own margin of 10 ps.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - ``fce_rx``
     - ``fce_top``
   * - verdict
     - SIGNOFF PASS, 27 passed (lock not applicable, see above)
     - SIGNOFF FAIL, 28 passed, failed: clocks
   * - setup, func, slow corner
     - +34.1 ps, ``u_inverse/u_front_operands.data_out[2]`` to
       ``u_inverse/u_z2.data_out[13]``
     - +28.8 ps, ``s_axis_tvalid`` to ``u_packet_parser/u_beat_gate``
   * - hold, fast corner
     - +5.33 ps, scan link ``u_mac/sum_i[0]`` to
       ``u_inverse/u_z5.data_out[2]`` (SI)
     - +8.03 ps, scan link ``gen_stage[9].u_stage/counter[0]`` to
       ``gen_stage[5]...u_rotator/one[18]`` (SI)
   * - port register skew, worst
     - 43.6 ps, ``core_clk`` at the fast corner (at most 50)
     - 51.1 ps, ``sample_clk`` at the slow corner (at most 407);
       ``core_clk`` 45.0 ps (at most 50)
   * - clock slew, typical corner
     - 52.6 ps (at most 60)
     - 76.7 ps at ``u_reset_control/g_partition_sample[0].config_reset_n``,
       1 of 6,350 pins over 60 ps
   * - IR drop
     - 0.395% VDD, 0.347% VSS (at most 0.8%)
     - 1.461% VDD, 1.526% VSS (at most 2.2%)
   * - power, workload
     - 44.5 mW
     - 245.3 mW, each partition at 44.5 mW
   * - coverage
     - 100% lines, 100% branches
     - 100% lines, 99.4% branches
   * - mutants
     - 30 of 30, 20 of 20 in control
     - 28 of 30, 19 of 20 in control
   * - die area goal
     - 23,269.7 um2 (at most 23,850)
     - 134,027 um2 (at most 136,700)

The failing pin is the clock pin of a reset register of the top's sample
domain. In ``routed-5`` it sat on a leaf with its neighbour and a dummy
load. In this run the tree builder, given the new partition views, hung it
directly on a trunk net of the sample clock that drives twelve leaf
buffers across the west strip, and its slew there is 76.7 ps. No stage of
the flow checks clock slew at the typical corner, and the top has no
leaf-net step like the partition's. The fix is to give the top the
partition's leaf step, or to move a lone register off a trunk net onto
the nearest leaf before the repair after the tree. It was not made in this
session, because a rebuild of the top and its sign-off takes about two
hours.

The tool's own closing lines:

.. code-block:: text

   SIGNOFF PASS fce_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fce_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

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
     - +34.1 / +293.5 / +370.7
     - +26.3 / +15.1 / +5.33
   * - ``fce_rx``
     - shift
     - +518.1 / +650.7 / +726.9
     - +26.3 / +15.1 / +5.33
   * - ``fce_top``
     - func
     - +28.8 / +146.7 / +212.8
     - +25.0 / +14.8 / +8.03
   * - ``fce_top``
     - shift
     - +554.2 / +688.8 / +754.8
     - +25.0 / +14.8 / +8.03

Flat timing
===========

``make flat-timing`` passed in both modes at the slow and fast corners,
with no unannotated net:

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
     - +28.76
     - +20.71
     - +372.04 / +163.07
     - +4,428.77 / +67.00
   * - func
     - fast
     - +212.81
     - +5.33
     - +686.76 / +45.27
     - +4,518.14 / +21.01
   * - shift
     - slow
     - +518.14
     - +20.71
     - +5,280.63 / +163.07
     - +5,045.86 / +67.00
   * - shift
     - fast
     - +726.85
     - +5.33
     - +5,471.04 / +45.27
     - +5,345.83 / +21.01

The paths into the partitions hold by +45.3 ps at the fast corner, where
``routed-5`` read +75.7 ps: the partition pads them less, and the top pads
none of them (its class of partition inputs is empty, as before). The
partitions' outputs hold by +21.0 ps, from +27.5 ps, after their minimum
of -10 ps.

Port budgets in this run
------------------------

``make port-budgets`` on this run's layouts gives the figures of
*Partition port budgets* again. ``doc/partition_ports.rst`` lists them
with the margin that each minimum leaves. The core-domain inputs arrive
67.7 ps or more after the reference (40 ps budgeted), and the receive
outputs are needed no later than -45.2 ps (-10 ps budgeted). The
sample-domain resets arrive 25.4 ps and 26.8 ps after it, against 25 ps,
and ``scan_in[1]`` at -0.5 ps against 0: the top's sample tree moved by
about 15 ps against ``routed-5``. Flat timing still holds those pins by
+112 ps and more, since the partition registers them on arrival, but the
margin of those minimums is gone, and the next layout of the top should
give them 10 ps.

Hold buffers by class
=====================

``make hold-buffers`` on the final databases (slow corner, OpenSTA's
default activity):

.. list-table::
   :header-rows: 1

   * - Class
     - ``fce_top`` routed-5
     - ``fce_top`` routed-6
     - ``fce_rx`` routed-5
     - ``fce_rx`` routed-6
   * - scan shift
     - 1,225
     - 92
     - 1,375
     - 71
   * - SRAM inputs
     - 1,247
     - 968
     - 637
     - 657
   * - level ports
     - 1,191
     - 1,171
     - 1,145
     - 749
   * - gated against free branches
     - 2,413
     - 1,707
     - 69
     - 116
   * - gated against gated branches
     - 516
     - 173
     - 219
     - 262
   * - one branch
     - 1,574
     - 334
     - 121
     - 119
   * - total
     - 8,166
     - 4,445
     - 3,566
     - 1,974
   * - aimed at
     -
     - at most 4,083
     -
     - at most 1,783
   * - power
     - 3.49 mW
     - 1.74 mW
     - 1.20 mW
     - 0.61 mW

Beside them, the partition has 166 scan link buffers and the top 206, at
the long links of the new chains. They keep long scan wires off the flops'
functional paths and are not hold buffers.

The scan class went as planned at both levels. At the top, the lower
margin took the one-branch class from 1,574 to 334 and the gated classes
by 1,049. The partition's level ports fell by 396 with the minimum
budgets. The partition's memory lead moved six of thirteen memory gates
(the others have no delay buffer above their gate, or too little setup),
and its SRAM class did not fall. Its gated classes rose with the leaf
split at 75 um, which the clock slew limit forced after the first run.
``make hold-need`` on this run gives the skew between the exchanging
branches as built (median, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - ``fce_rx`` routed-5 / routed-6
     - ``fce_top`` routed-5 / routed-6
   * - gated against free branches
     - 74.7 / 90.7
     - 53.3 / 52.6
   * - gated against gated branches
     - 52.5 / 73.2
     - 53.3 / 65.9
   * - SRAM inputs
     - 48.4 / 43.8
     - 7.9 / 2.5

No change balanced the gated branches against the free ones. At the top
they part at the root, and the skew above is mostly the late-against-early
derates on 420 ps of insertion, which the tree as built cannot return.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_targets.py``
     - 10 of 10 pass: partition utilization 54.0%, channels 10.056 um,
       aspect 1.706:1, SLVT 0.27% and 0.28%, IR drop of both levels added
       1.856% (VDD) and 1.873% (VSS), no withdrawn macro in 7 files
   * - ``tests/scan/run_flush.py``
     - all 10 chains of the top (22,608 flops) and both of the partition
       flush; with the partition's core chain cut that chain fails alone
   * - ``scripts/flat_timing.py``
     - pass in both modes at the slow and fast corners, see *Flat timing*
   * - ``tests/xcheck/run_xcheck.sh``
     - pass, no unknown control output from edge 4 to edge 887

Hand-off and release runs
=========================

``signoff run signoff/fce_rx.toml --release`` in the run's checkout read:

.. code-block:: text

   SIGNOFF PASS fce_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with 29 of 30 mutants and 16 of 20 in control without the partition bench.
``make handoff`` and the top's release run were not run, because the top
is not signed off, and release 1.2 is not marked.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - routed-5
     - routed-6
   * - ``fce_rx`` verdict
     - PASS
     - PASS
   * - ``fce_top`` verdict
     - PASS
     - FAIL (clock slew, 1 pin)
   * - ``fce_rx`` setup / hold (ps)
     - +5.86 / +5.94
     - +34.1 / +5.33
   * - ``fce_top`` setup / hold (ps)
     - +37.2 / +3.32
     - +28.8 / +8.03
   * - flat timing setup / hold (ps)
     - +5.86 / +3.32
     - +28.76 / +5.33
   * - ``fce_rx`` cells after routing / utilization
     - 36,014 / 54.5%
     - 34,585 / 54.0%
   * - ``fce_top`` cells after routing
     - 56,932
     - 53,379
   * - hold buffers, top / partition
     - 8,166 / 3,566
     - 4,445 / 1,974
   * - power, top / partition (mW)
     - 246.6 / 44.7
     - 245.3 / 44.5
   * - ``fce_rx`` clock slew / port skew (ps)
     - 51.1 / 44.1
     - 52.6 / 43.6
   * - ``fce_top`` clock slew / port skew (ps)
     - 41.3 / 31.1
     - 76.7 / 51.1
   * - ``fce_top`` IR drop VDD / VSS
     - 1.465% / 1.530%
     - 1.461% / 1.526%
   * - ``make signoff`` exit status
     - 0
     - 2 (the top's clock slew)

Pictures: ``runs/pictures/fce_rx_route.png`` (M2 to M6) and
``runs/pictures/fce_top_route.png`` (M2 to M7, the partitions drawn as
their abstracts), both from this run. The top's IR map was not drawn
again.
