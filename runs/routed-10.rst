=========================
Release 1.2 (routed-10)
=========================

Run ``routed-10`` is one ``make -j2 signoff`` from a clean checkout of
commit 1f2b7e4, at twelve threads a stage. It exited 0 after 2 hours 11
minutes, with SIGNOFF PASS at both levels and every own check passing. In the same
checkout, ``make hold-buffers``, ``make handoff`` and
``signoff run --release`` at both levels followed, and all passed. This is
release 1.2. It meets every aim of the release: the hold buffers are under
half of release 1.1's at both levels, and setup and hold are +5 ps or more
at sign-off at both levels and in flat timing.

Release 1.2 was first marked at commit 372d1c3 with run ``routed-7``
(*Release 1.2 (routed-7)*), which missed the hold buffer aims at both
levels. The causes of each class of hold buffer, the port budget
derivation and the repair margins stand in *Hold recovery and release 1.2
(routed-6)* and are not repeated here. Runs ``routed-8`` and ``routed-9``
(*Clock gates on the register tree (routed-8)*, *Top slew at one clock
gate enable (routed-9)*) each missed one bar on the way, and this record
gives what the three changed together.

What changed
============

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - ``flow/clock_gate_taps.tcl`` in the top's repair after the tree: each
       clock gate moves from the builder's macro tree onto the register
       tree, at the net whose arrival sets the gate's registers level with
       the free ones
     - the gated and free registers parted at the root, so the derates on
       the whole insertion came back as no credit (1,712 hold buffers
       between gated and free registers in ``routed-7``)
     - 65b4535
   * - the partition's memory gates may climb the tree's leaf buffers as
       well as its delay buffers (``FCE_MACRO_LEAD_CELLS``)
     - coefficient memories 1, 2, 4 and 5 hang on a leaf buffer below their
       delay chain and stayed where the tree put them, clocked after the
       configuration registers that write them (657 hold buffers on memory
       inputs in ``routed-7``)
     - 65b4535
   * - the partition's scan links that cross from one clock branch to
       another are repaired alone to 20 ps after global routing
       (``FCE_ROUTE_CROSS_LINK_MARGIN``)
     - one such link held by +0.06 ps in ``routed-8``
     - ab662a2
   * - the top repairs slew to 25% under the limit after global routing
     - one clock gate enable read 0.357 ns of slew, against 0.32 ns, in
       ``routed-9``
     - 1f2b7e4

Clock gates on the register tree
================================

The tree builder treats clock gates as sinks of the macro tree: at the top,
the memories, the partitions and every gate hang below ``clkbuf_0_core_clk``,
each gate behind a chain of up to 16 delay buffers of its own (``BUFx24``,
14.5 ps each at the fast corner), and the free registers below a chain of
16 such buffers from the port and ``clkbuf_regs_0_core_clk``. A path
between a gated and a free register therefore gets no reconvergence credit,
and the 5% early and late derates on about 420 ps of insertion, about
40 ps at the fast corner, are paid in full.

Right after the tree is built, and after the memory gates have been moved
up their chains, ``flow/clock_gate_taps.tcl`` times the tree at the fast
corner and takes, for each gate, the arrival at which its registers' mean
would equal the free registers' mean (a memory gate keeps the arrival that
it has, and may come earlier but not later). It moves the gate's clock pin,
or the input of a delay buffer that serves that gate alone, onto the
latest net of the register tree within 60 um that matches that arrival
within 8 ps, with up to four new copies of the delay buffer in between.
The moved pins load the tree's nets, so two more rounds, timed again, add
one buffer to a gate that stands more than 8 ps early or take out one that
the step added. Delay buffers left without a load are removed.

In this run, as its log gives:

.. code-block:: text

   clock gate taps: core_clk, free registers at 437.6 ps, 33 gates, 73 register tree nets to join, BUFx24_ASAP7_75t_L of 14.5 ps to add
   clock gate taps: round 1, u_input_buffer/gen_stream\[1\].gen_bank\[0\].u_memory/u_clock_gate/u_icg stays at 332.3 ps (+0.0 ps), no register tree net within 60 um matches
   clock gate taps: round 1, u_input_buffer/gen_stream\[0\].gen_bank\[0\].u_memory/u_clock_gate/u_icg stays at 333.1 ps (+0.0 ps), no register tree net within 60 um matches
   clock gate taps: round 1, u_fft_pipeline/gen_stage\[1\].gen_memory.gen_sram.u_delay/gen_bank\[0\].gen_256.u_memory/u_clock_gate/u_icg stays at 304.5 ps (+0.0 ps), no register tree net within 60 um matches
   clock gate taps: round 1, u_fft_pipeline/gen_stage\[1\].gen_memory.gen_sram.u_delay/gen_bank\[1\].gen_256.u_memory/u_clock_gate/u_icg stays at 322.8 ps (+0.0 ps), no register tree net within 60 um matches
   clock gate taps: sample_clk, free registers at 288.5 ps, 1 gates, 14 register tree nets to join, BUFx24_ASAP7_75t_L of 14.5 ps to add
   clock gate taps: round 1 moved 30 gates
   clock gate taps: round 2 moved 8 gates
   clock gate taps: round 3 moved 1 gates
   clock gate taps: u_fft_pipeline/gen_stage\[6\].gen_memory.gen_regfile.u_delay/gen_single.gen_bank\[0\].gen_32.u_memory/u_write_gate/u_icg, memory -5.0 ps from its arrival before the step, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[2\].gen_memory.gen_sram.u_delay/gen_bank\[0\].gen_256.u_memory/u_clock_gate/u_icg, memory -5.5 ps from its arrival before the step, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[3\].gen_memory.gen_sram.u_delay/gen_bank\[0\].gen_128.u_memory/u_clock_gate/u_icg, memory +7.6 ps from its arrival before the step, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[4\].gen_memory.gen_regfile.u_delay/gen_packed.u_memory/u_write_gate/u_icg, memory +11.5 ps from its arrival before the step, on the register tree
   clock gate taps: u_input_buffer/gen_stream\[2\].gen_bank\[0\].u_memory/u_clock_gate/u_icg, memory +6.9 ps from its arrival before the step, on the register tree
   clock gate taps: u_sample_input/u_capture_gate/u_icg, registers +2.4 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[8\].u_advance_gate/u_icg, registers -2.6 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[1\].u_advance_gate/u_icg, registers +6.7 ps from the free registers' mean, on the register tree
   clock gate taps: u_packet_parser/u_output_gate/u_icg, registers -7.4 ps from the free registers' mean, on the register tree
   clock gate taps: u_packet_parser/u_decode_gate/u_icg, registers -1.6 ps from the free registers' mean, on the register tree
   clock gate taps: u_config_distribution/g_partition\[0\].u_gate/u_icg, registers +6.8 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[3\].u_advance_gate/u_icg, registers +8.4 ps from the free registers' mean, on the register tree
   clock gate taps: u_packet_parser/u_beat_gate/u_icg, registers +1.1 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[2\].u_advance_gate/u_icg, registers +2.8 ps from the free registers' mean, on the register tree
   clock gate taps: u_config_distribution/g_pair\[1\].u_gate/u_icg, registers +4.0 ps from the free registers' mean, on the register tree
   clock gate taps: u_config_distribution/g_partition\[1\].u_gate/u_icg, registers +6.1 ps from the free registers' mean, on the register tree
   clock gate taps: u_config_distribution/g_pair\[0\].u_gate/u_icg, registers +5.3 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[5\].gen_memory.gen_regfile.u_delay/gen_single.gen_bank\[0\].gen_64.u_memory/u_read_gate/u_icg, memory +12.5 ps from its arrival before the step, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[9\].u_advance_gate/u_icg, registers +6.4 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[7\].u_advance_gate/u_icg, registers +5.0 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[4\].gen_memory.gen_regfile.u_delay/gen_packed.u_memory/u_read_gate/u_icg, memory +27.9 ps from its arrival before the step, on the register tree
   clock gate taps: u_input_buffer/gen_stream\[3\].gen_bank\[0\].u_memory/u_clock_gate/u_icg, memory +27.4 ps from its arrival before the step, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[6\].gen_memory.gen_regfile.u_delay/gen_single.gen_bank\[0\].gen_32.u_memory/u_read_gate/u_icg, memory +22.7 ps from its arrival before the step, on the register tree
   clock gate taps: u_config_distribution/g_partition\[2\].u_gate/u_icg, registers +8.1 ps from the free registers' mean, on the register tree
   clock gate taps: u_config_distribution/g_partition\[3\].u_gate/u_icg, registers +8.6 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[4\].u_advance_gate/u_icg, registers -5.5 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[6\].u_advance_gate/u_icg, registers +3.2 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[5\].u_advance_gate/u_icg, registers -5.2 ps from the free registers' mean, on the register tree
   clock gate taps: u_fft_pipeline/gen_stage\[5\].gen_memory.gen_regfile.u_delay/gen_single.gen_bank\[0\].gen_64.u_memory/u_write_gate/u_icg, memory +26.1 ps from its arrival before the step, on the register tree
   clock gate taps: u_input_buffer/gen_stream\[1\].gen_bank\[0\].u_memory/u_clock_gate/u_icg, memory -6.1 ps from its arrival before the step, on the macro tree
   clock gate taps: u_input_buffer/gen_stream\[0\].gen_bank\[0\].u_memory/u_clock_gate/u_icg, memory -4.0 ps from its arrival before the step, on the macro tree
   clock gate taps: u_fft_pipeline/gen_stage\[1\].gen_memory.gen_sram.u_delay/gen_bank\[0\].gen_256.u_memory/u_clock_gate/u_icg, memory +0.0 ps from its arrival before the step, on the macro tree
   clock gate taps: u_fft_pipeline/gen_stage\[1\].gen_memory.gen_sram.u_delay/gen_bank\[1\].gen_256.u_memory/u_clock_gate/u_icg, memory -0.6 ps from its arrival before the step, on the macro tree
   clock gate taps: u_sample_input/u_playout_gate/u_icg, registers +8.6 ps from the free registers' mean, on the register tree
   clock gate taps: 34 gates, 30 on the register tree, 12 buffers added and 75 removed

Thirty of the top's 34 gates moved. The four that stay are memory gates,
clocked early by the memory lead, whose arrivals no net of the register tree
within 60 um matches. The registers of the moved gates stand between 7.4 ps
before and 8.6 ps after the free registers' mean. Six memory gates came out
more than 8 ps later than their early arrival (11.5 to 27.9 ps), since the
moved pins load the nets that they join: the later rounds add a buffer, or
take out one that the step added, so a gate that comes out late with no
buffer of the step above it stays.

In the partition the step is not run. On the partition's database of
``routed-7``, its register tree clocks 653 of its 4,075 flip-flops through
17 nets, and a trial that hung 37 of its 59 gates on it delayed that tree by
30 to 100 ps. On that database the partition's gated registers stand
between 52 ps before and 47 ps after its free registers' mean at the fast
corner, as the builder left them.

Skew between the exchanging groups
----------------------------------

``make hold-need`` times each endpoint that a hold buffer serves at the
fast corner. Skew is the capture clock's late arrival less the launch
clock's early one as built, and credit the reconvergence credit that
returns part of it; their difference is the skew that the path pays.
Medians over the repaired endpoints of each class, in ps:

.. list-table::
   :header-rows: 1

   * - Level and class
     - ``routed-7`` skew / credit
     - ``routed-10`` skew / credit
   * - ``fce_top`` gated against free
     - 52.2 / 0.0
     - 57.5 / 0.0
   * - ``fce_top`` gated against gated
     - 65.7 / 40.2
     - 70.3 / 41.4
   * - ``fce_top`` memory inputs
     - 4.2 / 8.8
     - 33.9 / 42.5
   * - ``fce_rx`` gated against free
     - 90.7 / 7.1
     - 113.2 / 7.1
   * - ``fce_rx`` gated against gated
     - 73.2 / 17.5
     - 78.1 / 17.5
   * - ``fce_rx`` memory inputs
     - 43.8 / 7.1
     - 18.9 / 7.1

At the top the gated registers now share the register tree with the free
ones down to the net that their gate joined: the core register tree's first
net for one gate, its first and second levels for 26, its fourth level for
two, and the sample register tree's first net for the playout gate. The
medians are taken over the repaired endpoints, which are not the same before
and after: the top's gated-against-free class has 78 of them, against 827 in
``routed-7``, and among them are reads of the four memories whose gates stay
on the builder's tree, which take no credit; how many, the tool's sample
does not say. On the paths of moved gates in the tool's sample the credit is
38.0 to 48.6 ps (from ``u_fft_pipeline/gen_stage[5]``'s counter to its
butterfly register, and from stage 8 into stage 9's gated feedback
register), where ``routed-7`` gave none. Gated against gated and memory
inputs now take 41 ps and more of credit too.

In the partition the memory class's skew fell by 24.9 ps, with twelve of its
thirteen memory gates now moved up two buffers (six in ``routed-7``); the
stage 6 memory of the inverse transform stays, with -16.7 ps of setup slack
on its inputs after the tree. The partition's other gated branches were not
balanced, and their skews rose by 4.9 ps and 22.5 ps. The memory gates that
now climb the leaf buffers hang on the delay chains above other gates and
add load there; how much of the rise that explains was not measured.

The partition's memory lead and cross-branch links
===================================================

The memory lead moved twelve of thirteen gates, up to two buffers each:

.. code-block:: text

   clock tree: u_coefficients/g_bank[0].u_memory/u_clock_gate.u_icg moved above u_coefficients/g_bank[0].u_memory/delaybuf_18_core_clk, delaybuf_19_core_clk
   clock tree: u_coefficients/g_bank[1].u_memory/u_clock_gate.u_icg moved above clkbuf_leaf_0_core_clk, delaybuf_19_core_clk
   clock tree: u_coefficients/g_bank[2].u_memory/u_clock_gate.u_icg moved above clkbuf_leaf_0_core_clk, delaybuf_19_core_clk
   clock tree: u_coefficients/g_bank[3].u_memory/u_clock_gate.u_icg moved above u_coefficients/delaybuf_16_core_clk, u_coefficients/delaybuf_15_core_clk
   clock tree: u_coefficients/g_bank[4].u_memory/u_clock_gate.u_icg moved above clkbuf_leaf_0_core_clk, delaybuf_19_core_clk
   clock tree: u_coefficients/g_bank[5].u_memory/u_clock_gate.u_icg moved above clkbuf_leaf_0_core_clk, delaybuf_19_core_clk
   clock tree: u_coefficients/g_bank[6].u_memory/u_clock_gate.u_icg moved above u_coefficients/delaybuf_16_core_clk, u_coefficients/delaybuf_15_core_clk
   clock tree: u_coefficients/g_bank[7].u_memory/u_clock_gate.u_icg moved above delaybuf_8_core_clk, delaybuf_7_core_clk
   clock tree: u_inverse/u_stage6_memory/u_clock_gate.u_icg stays, its memory's setup slack is -16.7 ps
   clock tree: u_inverse/u_stage78_memory/u_clock_gate.u_icg moved above delaybuf_6_core_clk, delaybuf_8_core_clk
   clock tree: u_inverse/u_stage9_memory/u_clock_gate.u_icg moved above clkbuf_leaf_3_core_clk, delaybuf_12_core_clk
   clock tree: u_overlap.g_memory[0].u_memory/u_clock_gate.u_icg moved above clkbuf_leaf_3_core_clk, delaybuf_12_core_clk
   clock tree: u_overlap.g_memory[1].u_memory/u_clock_gate.u_icg moved above delaybuf_6_core_clk, delaybuf_8_core_clk
   clock tree: 12 memory clock gates moved up to 2 buffers

After global routing the partition has 48 scan links that cross from one
clock branch to another. Repaired alone to 20 ps, they took 12 hold
buffers, one of them on the link from ``u_mac/sum_i[0]`` to
``u_inverse/u_z5.data_out[2]``, which held by +0.06 ps in ``routed-8``
and reads +11.2 ps here.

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
     - +20.6 ps
     - +41.5 ps
   * - hold, worst corner
     - +10.38 ps (fast)
     - +9.74 ps (fast)
   * - clock slew, typical corner
     - 40.7 ps
     - 59.9 ps
   * - port skew, core clock
     - 40.7 ps
     - 9.2 ps (slow), at most 50 ps
   * - IR drop
     - 0.395% VDD, 0.347% VSS (at most 0.8%)
     - 1.460% VDD, 1.526% VSS (at most 2.2%)
   * - power, workload
     - 44.5 mW
     - 244.2 mW, each partition at 44.5 mW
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
     - 34,284
     - 50,822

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
     - +20.6 / +277.7 / +369.7
     - +35.91 / +19.50 / +10.38
   * - ``fce_rx``
     - shift
     - +527.9 / +662.2 / +738.6
     - +35.91 / +19.50 / +10.38
   * - ``fce_top``
     - func
     - +41.5 / +156.9 / +222.4
     - +23.37 / +16.12 / +9.74
   * - ``fce_top``
     - shift
     - +514.8 / +666.2 / +745.8
     - +23.37 / +16.12 / +9.74

The partition's worst hold path is now a data path, from
``u_inverse/u_wide_rotator/c_i[22]`` to ``u_inverse/u_z5.data_out[22]``.
The top's is an input port path, from ``s_axis_tdata[60]`` to
``u_packet_parser/beat_data[60]``, at +9.74 ps.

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
     - +20.57
     - +20.84
     - +298.71 / +204.08
     - +4,424.40 / +49.31
   * - func
     - fast
     - +222.37
     - +9.74
     - +627.64 / +86.38
     - +4,509.32 / +29.65
   * - shift
     - slow
     - +514.77
     - +20.84
     - +5,276.23 / +204.08
     - +5,011.89 / +49.31
   * - shift
     - fast
     - +738.57
     - +9.74
     - +5,455.18 / +86.38
     - +5,314.55 / +29.65

Setup and hold are at least +5 ps at sign-off at both levels, in both
modes and at every corner, and in flat timing, as release 1.2 aims.

Port budgets in this run
------------------------

``make port-budgets`` on this run's layouts gives, for each group of
ports, the earliest arrival at the partition's pin after its reference
register's early clock (inputs), or the latest time after its late clock
by which the top needs the data (outputs). Its last column is the hold
slack through the pin in that session, which is not sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Ports
     - Minimum budget (ps)
     - Figure, worst bit (ps)
     - Hold slack in the budget session, worst bit (ps)
   * - core-domain inputs
     - 40
     - 104.0 (``spectrum_i``)
     - +86.4
   * - ``sample_restart_n``, ``sample_rst_n``
     - 15
     - 42.8, 43.9
     - +121.7
   * - ``playout_strobe``
     - 15
     - 53.7
     - +118.8
   * - ``scan_in[0]``, ``scan_in[1]``
     - 0
     - 21.2, 29.8
     - +31.1, +164.2
   * - receive outputs and ``scan_out[1]``
     - -10
     - -14.2 to -14.8
     - +23.1

Every minimum budget stands inside its figure. The core-domain inputs keep
64 ps of margin, against 26.6 ps in ``routed-7``, and ``scan_in[0]`` keeps
21.2 ps, against 3.9 ps. The receive outputs keep 4.2 ps, against 20 ps in
``routed-7``; the run does not show which clock moved.

Hold buffers by class
=====================

``make hold-buffers`` on the final databases (slow corner, OpenSTA's
default activity):

.. list-table::
   :header-rows: 1

   * - Class
     - ``fce_top`` routed-5
     - ``fce_top`` routed-7
     - ``fce_top`` routed-10
     - ``fce_rx`` routed-5
     - ``fce_rx`` routed-7
     - ``fce_rx`` routed-10
   * - scan shift
     - 1,225
     - 74
     - 56
     - 1,375
     - 71
     - 83
   * - SRAM inputs
     - 1,247
     - 957
     - 112
     - 637
     - 657
     - 327
   * - level ports
     - 1,191
     - 1,075
     - 1,037
     - 1,145
     - 749
     - 742
   * - gated against free branches
     - 2,413
     - 1,712
     - 138
     - 69
     - 116
     - 148
   * - gated against gated branches
     - 516
     - 173
     - 106
     - 219
     - 262
     - 251
   * - one branch
     - 1,574
     - 273
     - 493
     - 121
     - 119
     - 122
   * - total
     - 8,166
     - 4,264
     - 1,942
     - 3,566
     - 1,974
     - 1,673
   * - aimed at
     -
     -
     - at most 4,083
     -
     -
     - at most 1,783
   * - power
     - 3.49 mW
     - 1.72 mW
     - 0.33 mW
     - 1.20 mW
     - 0.61 mW
     - 0.44 mW

Both levels are under the half of release 1.1's that was aimed at: the top
by 2,141 buffers (52% under the aim, 76% under release 1.1), the partition
by 110 (6%, 53%). At the top, the gated classes fell from 1,885 to 244 and
the memory inputs from 957 to 112; the same-branch class rose from 273 to
493. In the partition the memory inputs fell from 657 to 327.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_targets.py``
     - 10 of 10 pass: partition utilization 53.9%, channels 10.056 um,
       aspect 1.706:1, SLVT 0.30% and 0.28%, IR drop of both levels added
       1.855% (VDD) and 1.873% (VSS), no withdrawn macro in 7 files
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
20 at the top, as in ``routed-7``. The hand-off and the two release runs
ran side by side with a CI run and took 14, 19 and 32 minutes.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - routed-5 (release 1.1)
     - routed-7 (release 1.2, first mark)
     - routed-10 (release 1.2)
   * - ``fce_rx`` verdict
     - PASS
     - PASS
     - PASS
   * - ``fce_top`` verdict
     - PASS
     - PASS
     - PASS
   * - ``fce_rx`` setup / hold (ps)
     - +5.86 / +5.94
     - +34.1 / +5.33
     - +20.6 / +10.38
   * - ``fce_top`` setup / hold (ps)
     - +37.2 / +3.32
     - +32.1 / +7.74
     - +41.5 / +9.74
   * - flat timing setup / hold (ps)
     - +5.86 / +3.32
     - +32.07 / +5.33
     - +20.57 / +9.74
   * - ``fce_rx`` cells after routing / utilization
     - 36,014 / 54.5%
     - 34,585 / 54.0%
     - 34,284 / 53.9%
   * - ``fce_top`` cells after routing
     - 56,932
     - 53,198
     - 50,822
   * - hold buffers, top / partition
     - 8,166 / 3,566
     - 4,264 / 1,974
     - 1,942 / 1,673
   * - hold buffer power, top / partition (mW)
     - 3.49 / 1.20
     - 1.72 / 0.61
     - 0.33 / 0.44
   * - power, top / partition (mW)
     - 246.6 / 44.7
     - 245.2 / 44.5
     - 244.2 / 44.5
   * - ``fce_rx`` clock slew / core port skew (ps)
     - 51.1 / 44.1
     - 52.6 / 43.6
     - 40.7 / 40.7
   * - ``fce_top`` clock slew / core port skew (ps)
     - 41.3 / 31.1
     - 52.8 / 44.0
     - 59.9 / 9.2
   * - ``fce_top`` IR drop VDD / VSS
     - 1.465% / 1.530%
     - 1.461% / 1.526%
     - 1.460% / 1.526%
   * - ``make signoff`` exit status
     - 0
     - 0
     - 0

Workload power is no higher than release 1.1's at either level, and the
partition's utilization (53.9%) is within 53% +/- 2 and below release 1.1's
54.5%.

Weaknesses
==========

- The gate step plans each move on the tree as it stands and then pays for
  the load that the moved pins add. Its first round missed its aim by up to
  about 25 ps; the next two add or take out one buffer, but cannot bring
  a gate earlier that has no buffer of the step above it. Six memory gates
  stay 11.5 to 27.9 ps later than their early arrival, about half of the
  four-buffer lead in the worst case. Planning a late gate again on another
  net moved the loads again in a trial and did not settle.
- The partition's gated branches are as the builder left them, about
  100 ps apart from end to end on ``routed-7``'s database; its gated
  classes hold 399 buffers.
- The top's clock slew reads 59.9 ps against 60 ps, at
  ``u_packet_parser/config_data[8]``: a leaf net of the packet parser's
  output gate, 14 flops over 32 x 24 um, driven straight from the gated
  H-tree. The top does not run the partition's leaf step
  (``flow/clock_leaves.tcl``). It read 59.2 ps in ``routed-9`` and 52.8 ps
  on a leaf of 11 flops in ``routed-8``.
- The top's same-branch class rose, to 493 buffers against 273. The free
  registers' tree now carries about 30 more loads; the run gives no way to
  tell how much of the rise that explains.

Pictures
========

``runs/pictures/fce_top_route.png`` (M2 to M7, the partitions drawn as
their abstracts) and ``runs/pictures/fce_rx_route.png`` (M2 to M6) are
drawn from this run.

Time
====

From the log's stage times: the partition to its views in 48 minutes, its
global and detailed routing 27 minutes of that; the top from floorplan to
its final database in 49 minutes more, its routing 30 minutes of that. The
two sign-off runs, flat timing, the scan flush and the X check took the
rest of the 2 hours 11 minutes. The release checks that followed are in
*Hand-off and release runs*.
