=====================================================
ECO 2 on the routed partition (eco-2)
=====================================================

Runs ``eco-2`` are the trials of ``eco/restart.tcl``, the ECO of release
1.4 on the routed partition. It makes the output FIFO's write side clear
its pointers only while it sees the read side's restart through a two-flop
synchroniser, and takes the restart out of the entries' clock-gate enables
(``eco/restart_rtl.patch``). The logic change and the placement ran as
planned in every trial. The detailed route did not close in the first four,
which kept the released wires; trial 5 took every signal and clock wire off,
gave each net guides from a full global route and routed the whole
partition again on the ECO's placement, and closed with no violation. Trial
5 is the committed script; a timing step after it (``eco/restart_timing.tcl``)
swaps five gates to LVT.

Base
====

The base is release 1.2's partition, which release 1.3 kept, rebuilt by
``make -j2 signoff`` at twelve threads in a clean checkout of commit
e7801a0. Its DEF and netlist equal ``routed-10``'s by hash:

.. code-block:: text

   fce_rx/base/6_final.def: OK
   fce_rx/base/6_final.v: OK

The trials ran the ECO script by the flow's ``run`` target in flow variant
``eco`` at twelve threads; trials 1 to 4 beside the top's route of that
rebuild, trial 5 beside the top's synthesis and a bench run.

The change
==========

The script finds the partition's core restart and its inverse behind the
register ``registered_core_restart_n``, through buffers and inverters (14
nets). It adds the two flops ``u_fifo.u_restart_sync.meta_stage`` and
``u_fifo.u_restart_sync.data_out`` (DFFHQNx1, out of the scan chains, as
the release's first synchroniser stages are), on the write pointers' clock
leaf, with an inverter behind each and one behind the sample restart
register. The seven write pointer flops take the synchronised restart on
the seven pins where the core restart reached their next state, and each
of those gates reaches only those flops:

.. code-block:: text

   eco: _2050_ (OA21x2_ASAP7_75t_R) B: core_restart_n replaced
   eco: _2046_ (AND3x1_ASAP7_75t_R) A: core_restart_n replaced
   eco: _2062_ (OA211x2_ASAP7_75t_R) C: core_restart_n replaced
   eco: 7 pins of 27 cells in front of 7 write pointer flops

The eight gates in front of the entries' clock gates lose the restart term:

.. code-block:: text

   eco: _3487_ (AO21x1_ASAP7_75t_R) replaced by _3487__eco2 (AND2x2_ASAP7_75t_R)
   eco: _3491_ (OAI21x1_ASAP7_75t_R) replaced by _3491__eco2 (NOR2x1_ASAP7_75t_R)
   eco: _3497_ (OR2x2_ASAP7_75t_L) replaced by _3497__eco2 (BUFx2_ASAP7_75t_R)

Thirteen cells are added and eight removed, all within 3.2 um of their
anchors, and 26 nets are routed again. The synthesis of the patched RTL
(``make synth-fce_rx_eco``) gives the same structure: the synchroniser's
output, inverted, as the last input of each write pointer's next state.

Routing
=======

.. list-table::
   :header-rows: 1

   * - Trial
     - Script
     - Outcome
   * - 1
     - new cells on the nearest free sites; incremental global route;
       released nets of the markers rerouted once
     - 49 markers after the first route, the same 49 after 60 iterations
       and after the reroute round; stopped on unrouted nets
   * - 2
     - as 1, with a free site either side of each new cell, and the nets
       of the cells within 2 um of a marker rerouted as well (1,136 nets)
     - 46 markers, all at the places of trial 1's; stopped on unrouted nets
   * - 3
     - as 2, with a pin of each rerouted net connected again inside the
       incremental global route's session
     - stopped at the first reroute: the net still had no guides
   * - 4
     - as 2, with a full global route for the guides in place of the
       incremental one
     - 134, then 58, 116 and 75 to 134 over 64 iterations, 90 at the end;
       the reroute round then took 659 released nets and opened at 1,074
       markers, and the trial was stopped there
   * - 5
     - as 2 up to the route; then every signal and clock wire taken off
       (34,912 nets), a full global route for the guides of every net, and
       one detailed route of the whole partition, the clock tree's
       non-default rules kept
     - no overflow in the global route; 9,702, 1,299, 799, 21, 5, 5 and 0
       violations over the iterations, 48.7 minutes (3,080 s) at twelve
       threads; no antenna violation; routed clean

In trials 1 to 4 the first route stopped on a pin of an untouched net
(``[ERROR DRT-1231] Pin u_inverse/u_z1.data_out\[19\]$_DFF_P_/SI does not
have access point``), and the script gave that net guides and routed again,
as the top's ECO does.

The markers of trials 1 and 2 sat at the same places although the new
cells moved between the trials, and most name a released clock net beside
a changed net (``net2965`` and ``clknet_leaf_46_core_clk_regs``, seven
shorts on M6; the enables of entries 1 and 2 and the entries' clock buffers,
BUFx24, ten shorts on M2 and M3). In trial 2's failed database the nets that
the reroute round took the wires off had neither wires nor guides:

.. code-block:: text

   clknet_leaf_46_core_clk_regs guides=0 wire=NULL
   net3064 guides=0 wire=NULL

The incremental global route gave guides only to nets whose connections had
changed in its session, so the round left them unrouted, which is what
stopped trials 1 and 2. Connecting a pin of each such net again in the
session did not give it guides either (trial 3). With a
full global route every net got guides, but the detailed router then moved
the released nets around the FIFO's clock buffers without settling.

Trial 5
=======

The flow's own route stage had closed this placement from guides alone
(release 1.2's partition: 9,927, 1,258, 713, 8, 4, 4 and 0 violations in
48 minutes). Trial 5 gives the router the same task on the ECO's placement:
the script takes the wires off every net that is not a supply, runs a full
global route, stops if any net with two pins or more has no guides, and
runs one detailed route with the flow's arguments (``-or_seed 7301``,
``-droute_end_iter 64``). The script's own lines and the router's, from
``eco.log`` of trial 5:

.. code-block:: text

   eco: 60637 filler and decap cells taken out
   eco: 14 nets carry the core restart or its inverse
   eco: 7 pins of 27 cells in front of 7 write pointer flops
   eco: 13 cells placed
   eco: 26 changed nets:
   eco: wires taken off 34912 nets
   [INFO GRT-0018] Total wirelength: 275221 um
   eco: saved eco_3_guides.odb
   [INFO DRT-0199]   Number of violations = 9702.
   [INFO DRT-0199]   Number of violations = 1299.
   [INFO DRT-0199]   Number of violations = 799.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Took 3080 seconds: detailed_route ... -or_seed 7301 -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   eco: fill: 21 released cells displaced, 36 new fill cells
   eco: saved 6_1_fill.odb

The global route's final congestion report read 0 overflow on every layer.
No route stopped on DRT-1231. Every wire of the partition is new, so its
parasitics differ from release 1.2's everywhere; the placement, the pins
and the outline are release 1.2's apart from the cells listed above, which
the sign-off run's ``frozen`` check compares. The LEF abstract has the same
pins; its obstructions on the lowest layers start at y = 0.037 um in place
of 0.031 um.

The trial ran by the flow's ``run`` target with the arguments of ``make
eco-fce_rx`` (flow variant ``eco``, ``FCE_ECO_PLACE_REACH=20``, twelve
threads), in the checkout of the session's working tree, whose release 1.2
base had been checked against ``routed-10``'s hashes. The final report,
GDS and the three timing views then ran with the commands of ``make
finish-fce_rx_eco`` and ``make abstract-fce_rx_eco``.

Timing step
===========

A first sign-off run on trial 5's database, before the step below, read
setup at the slow corner in ``func`` 0.19 ps short on one path, with four
more under 4 ps, all from ``u_inverse/u_front_operands.data_out[14]``
through the inverse transform's front butterfly to the first delay line
(``u_inverse/u_d1.line_i[0][*]``); release 1.2's layout held the
partition's worst setup path by +20.6 ps. Every wire is new, so these
paths' parasitics changed. The five paths share their cells up to the
buffer ``place1962``, which drives 20 of the delay line's inputs:

.. code-block:: text

   0.5858 ^ u_inverse/_6933_/Y (INVx1_ASAP7_75t_R)                    57.1 ps
   0.6852 ^ u_inverse/u_front_butterfly/_2373_/Y (XNOR2x2_ASAP7_75t_R) 99.3 ps
   0.7433 ^ u_inverse/u_front_butterfly/_2418_/Y (AND2x2_ASAP7_75t_R)  58.1 ps
   0.8675 ^ u_inverse/u_front_butterfly/_2419_/Y (AND3x1_ASAP7_75t_R) 124.3 ps, 13.8 fF
   ...
   0.9979 ^ u_inverse/u_front_butterfly/_2542_/Y (XNOR2x2_ASAP7_75t_R) 75.4 ps
   ...
   1.3128 ^ u_inverse/u_front_butterfly/place1962/Y (BUFx24_ASAP7_75t_L)
   1.3902 ^ u_inverse/u_d1.line_i[0][5]$_DFF_P_/D                     slack -0.0002 ns

The flow's own session on the routed database read 131.68 ps of worst
setup slack, and ``repair_timing -setup -sequence vt_swap`` found no
violation there, so it cannot find these paths. ``eco/restart_timing.tcl``
(stage ``eco-timing-fce_rx``) therefore names the shared cells and swaps
each one in RVT for the same cell in LVT, whose footprint and pins are the
same, so that no cell moves and no wire changes. It checks that nothing
else changed and that the design is still routed:

.. code-block:: text

   eco timing: u_inverse/_6933_: INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
   eco timing: u_inverse/u_front_butterfly/_2373_: XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_L
   eco timing: u_inverse/u_front_butterfly/_2418_: AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L
   eco timing: u_inverse/u_front_butterfly/_2419_: AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L
   eco timing: u_inverse/u_front_butterfly/_2542_: XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_L
   eco timing: 5 cells swapped:
   eco timing: saved 6_1_fill.odb

The first sign-off run was stopped once it had read the timing; its hold at
the fast corner read +7.4 ps at worst.

The first version of the step also ran ``extract_parasitics`` in its
session, to report the slack through the swapped cells. The database that
it wrote then failed sign-off's routing, drc and lvs checks: 17,534
minimum-area markers on M2, corner spacing on M2 to M5, and 144 wires, vias
or pins of the database missing from the GDS. The DEF written from that
database was 35% smaller than the one before the step, with the same
parasitics, so the extraction had rewritten each net's wires in the
database. The step now only estimates parasitics from placement for its log
line, and the database that it writes has the size of the routed one; the
next sign-off run passed routing, drc and lvs on it.

Gate simulation from the all-ones state
=======================================

That run, on the swapped database, passed every check but ``gatesim``. Each
of the 24 gate-level runs (twelve tests on the synthesised and on the
final netlist) failed from the all-ones start state alone, at one edge:

.. code-block:: text

   fce_tb: mismatch in expect.hex at edge 3 port 0: expected valid 0 i 0 q 0, got valid 1 i -2 q -2

A trace of that run showed the cause. The bench declared both reset pins
low from time zero, so the reset synchronisers, which assert on the pin's
falling edge, saw no edge from the all-ones state and took hold only at the
first ``sample_clk`` edge. The partition's ``sample_restart_n`` therefore fell
at edge 2 in place of edge 1, and the receive pins were cleared at edge 4 in
place of edge 3. Until then the read side, in its all-ones state, popped a
word that the overlap-add had written from its own start state before the
core restart reached it. Release 1.2's FIFO cleared its write side at the
core restart, so nothing was popped there and the late reset was not seen;
the repaired FIFO keeps those words until the read side's restart is seen.
In silicon the pin's low level clears the synchronisers at once, and
``expect.hex`` wants the pins quiet from edge 3, the fourth edge after the
fall.

The bench patch (``eco/restart_bench.patch``) now starts both reset pins
high and pulls them low 0.1 ns into the run, before the first
``core_clk`` edge, so that the synchronisers see a falling edge from any
start state. This fall is not counted among the reset falls that the
checks after a fall judge, and no case has a reset event at edge 0. A
gate-level build of the synthesised netlist with the changed bench passed
``workload`` and ``reset_playout`` from the all-ones state, where the
unchanged bench had failed both. Release 1.3's bench keeps the pins low
from time zero.

Bench checks seen to fail
=========================

Two checks that the bench patch adds had not failed on any RTL: the probe
of writes to an output FIFO while its write side is held clear, and the
check that a port which went quiet after a reset fall stays quiet. Each was
run on a mutant of release 1.4's RTL, built by hand with the probes
(``tb/fce_probes.sv``) and run on ``reset_playout``. The mutants are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``output_fifo``: the write side's clear lasts 32,768 core cycles
       past the synchronised read restart
     - ``BENCH FAIL``: the probe counted 17,224 writes while the write side
       was held clear (``port 0 output FIFO written at 8796.350 ns while
       its write side is held clear``)
   * - ``output_fifo``: the same, 4,096 core cycles
     - ``BENCH PASS``, 0 writes in 214,556 cycles held clear: the restarted
       stream's first write comes later than that, so the longer clear
       changes nothing at the pins
   * - ``rx_output``: the pins are blanked at one strobe in eight
     - ``BENCH FAIL``, 28 errors, 20 of them ``played valid ... after a
       reset fall, after going quiet`` (144 port checks at the three edges
       after 12 reset falls: 96 due, 24 quiet)

Pictures
========

.. image:: pictures/fce_rx_eco_route.png
   :alt: The ECO'd partition, cell and macro outlines, eco-2 trial 5

.. image:: pictures/fce_rx_eco_region.png
   :alt: The output FIFO's region, M2 to M5, eco-2 trial 5

The ECO'd partition of trial 5's routed database (``6_final.odb`` of the
final report before the timing step, whose swaps change no outline or
wire), with cell and macro outlines (``scripts/layout_picture.sh ODB PNG
1600 300``), and the output FIFO's region from (340, 28) to (376, 50) um,
M2 to M5 with the cell outlines (``SHOW='^(OUTLINE|M[2-5])$' BOX="340 28
376 50" scripts/layout_picture.sh``). The new cells lie between x = 352.8
and 363.6 um, y = 37.5 and 40.5 um.

Sign-off runs
=============

Release 1.4 is the database of trial 5 after the timing step, with the
bench patch above, signed off at both levels:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Figures
   * - partition
     - ``signoff/fce_rx_eco.toml``
     - ``SIGNOFF PASS fce_rx_eco: 29 passed``
     - setup +20.87 ps (slow), hold +7.39 ps (fast); 0 DRC violations;
       frozen: 13 cells added, 8 removed, 5 resized, 0 moved; coverage 100%
       of lines and branches; mutants 30 of 30 and 20 of 20 in control;
       gate simulation 24 of 24; drop 0.395% VDD, 0.347% VSS; clock slew
       40.8 ps, port skew 37.2 ps; 44.52 mW on the workload
   * - top
     - ``signoff/fce_top_eco2.toml``
     - ``SIGNOFF PASS fce_top_eco2: 30 passed``
     - setup +41.4 ps (slow), hold +9.03 ps (fast); levels: the partition's
       run says PASS; coverage 100% of lines and 99.4% of branches; mutants
       28 of 30 and 19 of 20 in control; drop 1.460% VDD, 1.526% VSS; clock
       slew 38.3 ps, port skew 9.2 ps; 244.22 mW on the workload

Three earlier runs of the top did not end in PASS: the first was stopped
because it read the partition's GDS of the timing step's first version;
the second was stopped once it had failed ``macros``, because its ``[[macro]]`` gave the ECO'd
partition's LEF, while the top's database was routed with release 1.2's
(12 obstruction rectangles start at y = 0.037 um in place of 0.031 um, and
nothing else differs), so the configuration now names release 1.2's
abstract, which covers the new one; and the third ended with an error in
``frozen``, whose
start was release 1.3's ECO'd top itself (``frozen.start is the final
layout itself``), so the table is now release 1.3's, against release 1.2's
top. The top's netlist, DEF and SPEF from the final report in flow variant
``eco2`` equal those of release 1.3's ECO'd top (the SPEF apart from its
date line).

Release 1.3's ECO'd top that these runs copied was rebuilt by ``make`` in a
second checkout of commit e7801a0, whose release 1.2 databases equal
``routed-10``'s by hash (``make check-base``).

Own checks
==========

On release 1.4's netlists, databases and sign-off runs: ``make
check-targets`` 10 of 10 pass (drop of both levels added: 1.855% VDD,
1.873% VSS; SLVT 0.30% of the partition's cells); ``make scan-flush`` passes
at both levels, ten chains of 22,610 flops, and the cut chain fails alone;
``make xcheck`` passes on release 1.4's RTL; ``make check-base`` passes;
``make hold-buffers`` counts 1,673 in the partition and 1,942 at the top.
``make flat-timing`` (``scripts/flat_timing.py fce_top_eco2``, the
partition's netlist and parasitics from its own sign-off run):

.. code-block:: text

    mode  corner  setup_wns  setup_tns  setup_failing  hold_wns  hold_tns  hold_failing  into_setup  into_hold  out_setup  out_hold  unannotated  exit
    func      SS      20.87       0.00              0     20.17      0.00             0      304.20     200.76    4422.16     56.23            0     0
    func      FF     222.60       0.00              0      7.39      0.00             0      642.99      80.54    4507.15     31.66            0     0
   shift      SS     514.24       0.00              0     20.17      0.00             0     5295.73     200.76    5044.39     56.23            0     0
   shift      FF     728.74       0.00              0      7.39      0.00             0     5471.23      80.54    5336.81     31.66            0     0
   flat timing: PASS

Not run on release 1.4: ``make handoff``, ``signoff run --release`` at
either level, and one ``make -j2 signoff`` from a clean checkout. Run
``routed-12`` made them (*Release 1.4 (routed-12)*).
