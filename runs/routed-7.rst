==========================
Release 1.2 (routed-7)
==========================

Run ``routed-7`` is one ``make -j2 signoff`` from a clean checkout of
commit 372d1c3, at twelve threads a stage. It exited 0 after 2 hours 14
minutes, with SIGNOFF PASS at both levels and every own check passing. In
the same checkout, ``make hold-buffers``, ``make handoff`` and
``signoff run --release`` at both levels followed, and all passed. This is
release 1.2 as first marked; it was marked again at commit 1f2b7e4 with run
``routed-10`` (*Release 1.2 (routed-10)*), which also meets the hold
buffer aims that this run missed.

It differs from run ``routed-6`` (*Hold recovery and release 1.2
(routed-6)*) by one step of the top's flow, which mends the clock slew pin
that failed the top there. The causes of each class of hold buffer, the
port budget derivation, the repair margins and the attempts at the hold
buffer aims stand in that record and are not repeated here.

What changed
============

In ``routed-6`` the tree builder hung the register
``u_reset_control/g_partition_sample[0].config_reset_n`` directly on the
sample clock's net ``clknet_1_1_0_sample_clk_regs``, which drives twelve
leaf buffers across the west strip, 83 um from the net's driver. Its clock
pin read 76.7 ps of slew at the typical corner, against 60 ps.

``flow/trunk_registers.tcl`` now runs first in the top's repair after the
tree (``flow/fce_top/post_cts.tcl``). It finds each clock net that a tree
buffer drives and that drives at least two tree buffers and a register,
and gives each such register a copy of the net's leaf buffer beside it,
with the register alone on its output. Clock gates and partitions on a
trunk net stay there, since the tree builder balances them as sinks of
their own. In this run it found the same two registers as on
``routed-6``'s tree:

.. code-block:: text

   trunk registers: u_fft_pipeline/gen_stage\[7\].gen_flops.line\[0\]\[156\]$_DFF_P_ moved from trunk net clknet_2_0__leaf_u_fft_pipeline\/gen_stage\[7\].advance_clk (14 tree buffers) to its own leaf buffer clktrunk_leaf_1
   trunk registers: u_reset_control/g_partition_sample\[0\].config_reset_n$_DFF_P_ moved from trunk net clknet_1_1_0_sample_clk_regs (12 tree buffers) to its own leaf buffer clktrunk_leaf_2
   trunk registers: 2 registers on 2 trunk nets given a leaf buffer

The partition's trunk nets carry clock gates only, so the step is not run
there, and the partition's flow is that of ``routed-6``. Its stages
reproduced ``routed-6``'s databases: the flow's hash of each stage's
database, from synthesis to fill, is the same in both runs' logs. The top's
hashes are the same up to detailed placement and differ from the tree
on: its repair after the tree took a different course from the two
changed leaves.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - ``fce_rx``
     - ``fce_top``
   * - verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)
   * - setup, slow corner
     - +34.1 ps
     - +32.1 ps
   * - hold, worst corner
     - +5.33 ps (fast)
     - +7.74 ps (fast)
   * - clock slew, typical corner
     - 52.6 ps, 0 of 4,075 pins over 60 ps
     - 52.8 ps, 0 of 6,350 pins over 60 ps
   * - port skew, core clock
     - 43.6 ps (fast)
     - 44.0 ps (slow), at most 50 ps
   * - IR drop
     - 0.395% VDD, 0.347% VSS (at most 0.8%)
     - 1.461% VDD, 1.526% VSS (at most 2.2%)
   * - power, workload
     - 44.5 mW
     - 245.2 mW, each partition at 44.5 mW
   * - coverage
     - 100% lines, 100% branches
     - 100% lines, 99.4% branches
   * - mutants
     - 30 of 30, 20 of 20 in control
     - 28 of 30, 19 of 20 in control
   * - die area goal
     - 23,269.7 um2 (at most 23,850)
     - 134,027 um2 (at most 136,700)
   * - cells after routing
     - 34,585
     - 53,198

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
     - +34.1 / +293.5 / +370.7
     - +26.3 / +15.1 / +5.33
   * - ``fce_rx``
     - shift
     - +518.1 / +650.7 / +726.9
     - +26.3 / +15.1 / +5.33
   * - ``fce_top``
     - func
     - +32.1 / +152.5 / +216.9
     - +25.7 / +14.7 / +7.74
   * - ``fce_top``
     - shift
     - +557.5 / +693.3 / +759.9
     - +25.7 / +14.7 / +7.74

The partition's worst hold path is a scan shift link
(``u_mac/sum_i[0]`` to ``u_inverse/u_z5.data_out[2]``), as in ``routed-6``.
The top's is also a scan shift link, from
``u_fft_pipeline/gen_stage[9].u_stage/counter[0]`` to a rotator register
of stage 5.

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
     - +32.07
     - +21.48
     - +373.19 / +163.59
     - +4,419.27 / +78.87
   * - func
     - fast
     - +219.22
     - +5.33
     - +691.67 / +44.59
     - +4,506.29 / +33.40
   * - shift
     - slow
     - +518.14
     - +21.48
     - +5,290.72 / +163.59
     - +5,038.23 / +78.87
   * - shift
     - fast
     - +726.85
     - +5.33
     - +5,482.81 / +44.59
     - +5,335.30 / +33.40

Setup and hold are at least +5 ps at sign-off at both levels, in both
modes and at every corner, and in flat timing, as release 1.2 aimed.

Port budgets in this run
------------------------

``make port-budgets`` on this run's layouts gives, for each group of
ports, the earliest arrival at the partition's pin after its reference
register's early clock (inputs), or the latest time after its late clock
by which the top needs the data (outputs). Its last column is the hold
slack through the pin in that session, which reads the top's constraints
with the mean clock arrival taken over the partitions' registers too, so
it is not sign-off's figure; ``make flat-timing`` holds every path by
+5.33 ps or more.

.. list-table::
   :header-rows: 1

   * - Ports
     - Minimum budget (ps)
     - Figure, worst bit (ps)
     - Hold slack in the budget session, worst bit (ps)
   * - core-domain inputs
     - 40
     - 66.6 (``spectrum_q``)
     - +46.6
   * - ``sample_restart_n``, ``sample_rst_n``
     - 25
     - 25.8, 27.3
     - +113.4
   * - ``playout_strobe``
     - 25
     - 47.1
     - +146.1
   * - ``scan_in[0]``, ``scan_in[1]``
     - 0
     - 3.9, 14.3
     - +4.6, +127.3
   * - receive outputs and ``scan_out[1]``
     - -10
     - -30.0 to -30.8
     - +38.4

In release 1.2 the sample-domain resets keep 0.8 ps and 2.3 ps of margin
against their minimum of 25 ps, as thin as in ``routed-6``, and hold by
+113 ps, since the partition registers them on arrival. The minimum is
15 ps since (see *After the release*). ``scan_in[1]``, at -0.5 ps in
``routed-6``, reads +14.3 ps here. ``scan_in[0]``, the partition's core
chain entering from the top's, has 3.9 ps of margin against its minimum
of zero.

Hold buffers by class
=====================

``make hold-buffers`` on the final databases (slow corner, OpenSTA's
default activity). The partition's figures equal ``routed-6``'s, as its
database does.

.. list-table::
   :header-rows: 1

   * - Class
     - ``fce_top`` routed-5
     - ``fce_top`` routed-6
     - ``fce_top`` routed-7
     - ``fce_rx`` routed-5
     - ``fce_rx`` routed-6 and 7
   * - scan shift
     - 1,225
     - 92
     - 74
     - 1,375
     - 71
   * - SRAM inputs
     - 1,247
     - 968
     - 957
     - 637
     - 657
   * - level ports
     - 1,191
     - 1,171
     - 1,075
     - 1,145
     - 749
   * - gated against free branches
     - 2,413
     - 1,707
     - 1,712
     - 69
     - 116
   * - gated against gated branches
     - 516
     - 173
     - 173
     - 219
     - 262
   * - one branch
     - 1,574
     - 334
     - 273
     - 121
     - 119
   * - total
     - 8,166
     - 4,445
     - 4,264
     - 3,566
     - 1,974
   * - aimed at
     -
     -
     - at most 4,083
     -
     - at most 1,783
   * - power
     - 3.49 mW
     - 1.74 mW
     - 1.72 mW
     - 1.20 mW
     - 0.61 mW

Both levels still miss the half of release 1.1's hold buffers that was
aimed at: the top by 181 buffers (4.4%), the partition by 191 (10.7%).
The top's 181 fewer buffers than in ``routed-6`` come from the repair's
different course after the tree, not from a change aimed at hold; the run
gives no way to tell how much of that would hold in another layout. The
three attempts at each level and the causes of what is left are in
*Hold recovery and release 1.2 (routed-6)*.

``make hold-need`` on this run's top gives the skew between the exchanging
branches as built, median over the repaired endpoints of each class at
the fast corner: gated against free 52.2 ps, gated against gated 65.7 ps
and SRAM inputs 4.2 ps, against 52.6, 65.9 and 2.5 ps in ``routed-6``.
No change in this run touched the balance between branches. The
partition's figures are those of ``routed-6``.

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

``make handoff`` in the run's checkout wrote the views of both levels and
passed its 58 checks at each (``handoff: fce_rx PASS, 58 checks``,
``handoff: fce_top PASS, 58 checks``), among them the hold and setup slack
of each mode and corner read back equal to sign-off's.
``signoff run signoff/LEVEL.toml --release`` in the same checkout, each
with an ``--out`` of its own, read:

.. code-block:: text

   SIGNOFF PASS fce_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Without the project's own benches, the release runs caught 29 of 30
mutants and 16 of 20 in control in the partition, and 27 of 30 and 19 of
20 at the top.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - routed-5 (release 1.1)
     - routed-6
     - routed-7 (release 1.2)
   * - ``fce_rx`` verdict
     - PASS
     - PASS
     - PASS
   * - ``fce_top`` verdict
     - PASS
     - FAIL (clock slew, 1 pin)
     - PASS
   * - ``fce_rx`` setup / hold (ps)
     - +5.86 / +5.94
     - +34.1 / +5.33
     - +34.1 / +5.33
   * - ``fce_top`` setup / hold (ps)
     - +37.2 / +3.32
     - +28.8 / +8.03
     - +32.1 / +7.74
   * - flat timing setup / hold (ps)
     - +5.86 / +3.32
     - +28.76 / +5.33
     - +32.07 / +5.33
   * - ``fce_rx`` cells after routing / utilization
     - 36,014 / 54.5%
     - 34,585 / 54.0%
     - 34,585 / 54.0%
   * - ``fce_top`` cells after routing
     - 56,932
     - 53,379
     - 53,198
   * - hold buffers, top / partition
     - 8,166 / 3,566
     - 4,445 / 1,974
     - 4,264 / 1,974
   * - power, top / partition (mW)
     - 246.6 / 44.7
     - 245.3 / 44.5
     - 245.2 / 44.5
   * - ``fce_rx`` clock slew / core port skew (ps)
     - 51.1 / 44.1
     - 52.6 / 43.6
     - 52.6 / 43.6
   * - ``fce_top`` clock slew (ps)
     - 41.3
     - 76.7
     - 52.8
   * - ``fce_top`` IR drop VDD / VSS
     - 1.465% / 1.530%
     - 1.461% / 1.526%
     - 1.461% / 1.526%
   * - ``make signoff`` exit status
     - 0
     - 2 (the top's clock slew)
     - 0

Workload power is lower than release 1.1's at both levels, and the
partition's utilization (54.0%) is within 53% +/- 2 and below release
1.1's 54.5%.

Pictures: ``runs/pictures/fce_top_route.png`` (M2 to M7, the partitions
drawn as their abstracts) is drawn from this run. The partition's database
is the same as ``routed-6``'s, so ``runs/pictures/fce_rx_route.png`` stands
for both. The top's IR map was not drawn again.

After the release
=================

The partition's sample-domain minimum input budget (``sample_rst_n``,
``sample_restart_n``, ``playout_strobe``) is 15 ps after release 1.2, in
place of 25 ps, in both modes' constraints and in the partition's
sign-off configuration. A clean checkout of commit 9de251a (records only after
release 1.2's commit) with that change alone, the two ``set_input_delay``
lines and the configuration, built the partition with
``make signoff-fce_rx`` at twelve threads:

- the flow's hash of every stage's database, from synthesis to fill, is
  the same as in ``routed-7``, and so are the views that the top reads
  (``fce_rx.lef``, the three Liberty views) and the final netlist, byte
  for byte; the GDS differs only in the dates of its library and
  structure records;
- the hold buffers inserted after the tree and after global routing are
  the same in number (1,687 and 38, 215 and 34);
- sign-off read ``SIGNOFF PASS fce_rx: 28 passed`` with every figure of
  its report equal to ``routed-7``'s, apart from the simulation time.

The top reads only those views, so its flow inputs are unchanged too. The
top was not built again with the change, and the top's release run was not
repeated. Margins against ``routed-7``'s top are now 10.8 ps and 12.3 ps on
the resets (``doc/partition_ports.rst``).

Time
====

From the log's stage times: the partition to its views in 42 minutes, the
top from floorplan to its final database in 54 minutes more, its global and
detailed routing 35 minutes of that. The two sign-off runs, flat timing,
the scan flush and the X check took the rest of the 2 hours 14 minutes.
``make handoff`` took 12 minutes and the two release runs 15 and 32
minutes, side by side.
