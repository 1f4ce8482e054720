=========================
Release 1.3 (routed-11)
=========================

Run ``routed-11`` is one ``make -j2 signoff`` from a clean checkout of
commit d16a2e4, at twelve threads a stage. It rebuilt release 1.2's
databases, which equal those of run ``routed-10`` byte for byte, applied
the ECO of release 1.3 (``eco/multicast.tcl``, the multicast coefficient
write) to the top's routed database, finished it and signed it off. It
exited 0 after 2 hours 43 minutes (the ECO stage 16 minutes, its final report, GDS and timing reports 7), with SIGNOFF PASS on the partition
(``signoff/fce_rx.toml``) and on the ECO'd top (``signoff/fce_top_eco.toml``)
and every own check passing on the ECO netlist. In the same checkout,
``make hold-buffers``, ``make handoff`` and ``signoff run --release`` on
both levels followed, and all passed. This is release 1.3.

The trials of the ECO (run ``eco-1``) are in *ECO 1 on release 1.2's
routed top (eco-1)*, which gives why the route needs the tree's
non-default rule taken off the unchanged clock nets, and why the copy of
the leaf's driver takes the far cluster of sinks. This record gives the
run of the committed script.

What changed since eco-1
========================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - the ECO's new nets are named apart from its new cells
     - Verilog takes no cell and net of one name; in trial 6 nine nets were
       renamed by hand in the database
     - 3b60e9e
   * - the ECO's timing report (``eco/report.tcl``) runs once a corner, in
       a session of its own, and reports the parser's leaves, the clock
       buffers above them, flip-flop and macro clock slew apart, and the
       changed registers' worst slack
     - the report stopped on ``sta::corners``, which this STA no longer
       has (it has scenes), on a rebuild of commit 70a6a40
     - d3d4977
   * - ``make hold-buffers`` counts the top's hold buffers on the released
       top, the ECO's final database
     - it read release 1.2's top
     - 456eb71
   * - flat timing links the module that the level's design file names, and
       the IR target takes a run whose top is the level
     - both own checks stopped on ``fce_top_eco`` on a rebuild of commit
       d3d4977 (``fce_top_eco is not a verilog module``; ``report.json is
       the run of fce_top_eco, not fce_top``)
     - d16a2e4

The three stops above were found on a rebuild in a second checkout, whose
base databases had been built at commit dea240a and checked against
``routed-10``'s hashes; ``routed-11`` is the first run of the whole chain
from a clean checkout.

Base
====

``make check-base``, part of ``make signoff``, compares the rebuilt base
with run ``routed-10``:

.. code-block:: text

   grep -v '^#' eco/release_1.2.sha256 | (cd build/flow/results/asap7 && sha256sum --check --strict)
   fce_top/base/6_final.def: OK
   fce_top/base/6_final.v: OK
   fce_rx/base/6_final.def: OK
   fce_rx/base/6_final.v: OK

The ECO therefore edits the database that release 1.2 taped out.

The ECO's steps
===============

Each step saves a database (``eco_1_logic.odb``, ``eco_2_place.odb``,
``eco_3_guides.odb``, ``eco_4_route.odb``, then ``6_1_fill.odb``), and the
flow's final report and GDS steps run on ``6_1_fill.odb``. The script's
own lines, from ``eco.log`` of this run:

.. code-block:: text

   eco: 81658 filler and decap cells taken out
   eco: global route of the released database
   eco: finding the output gate's leaf with the worst clock slew
   eco: leaf clknet_3_3_0_u_packet_parser\/output_clk: 14 sinks, worst slew 61.3 ps, driver clkbuf_3_3_0_u_packet_parser\/output_clk (BUFx24_ASAP7_75t_L)
   eco: moving 13 sinks, 45.4 to 53.8 um from the driver, to a copy at (84.20, 176.92)
   eco: keep-out areas of the split leaves: {52.22 196.24 55.43 198.78} {81.00 172.75 86.67 183.12} um
   eco: finding the header decode
   eco: header decode u_packet_parser/_548_ and u_packet_parser/_552_, port selects u_packet_parser/_618_ u_packet_parser/_615_ u_packet_parser/_609_ u_packet_parser/_673_
   eco: opcode 4 joins the coefficient header
   eco: destination mask
   eco: config_valid from the mask
   eco: scan chain
   eco: chain 0: u_packet_parser/coefficient_port\[1\]$_DFFE_PP_, then the two new flops, then u_packet_parser/swap_bits\[2\]$_DFFE_PP_; length 6088
   eco: saved eco_1_logic.odb
   eco: placement
   eco: clkbuf_3_3_0_u_packet_parser\/output_clk_split placed 4.13 um from the centre of its sinks
   eco: 18 cells placed
   eco: saved eco_2_place.odb
   eco: routing 53 changed nets
   eco: guides cleared on 51523 unchanged nets
   eco: saved eco_3_guides.odb
   eco: non-default rule taken off 75 unchanged nets for the route
   eco: fill: 32 cells of release 1.2 displaced, 23 new fill cells
   eco: saved eco_4_route.odb
   eco: saved 6_1_fill.odb

The change needed exactly the cells below. The header decode that the
script finds by tracing from ``coefficient_port``, ``word_address[0]`` and
``config_valid`` is retired (``_548_``, ``_552_``, and the two NAND2 of the
old port load, ``_550_`` and ``_662_``); the four port selects become
two-input gates of the same footprint in place, under the same name. The
two new destination flip-flops take the scan neighbours' places in chain 0
after ``coefficient_port[1]``, which keeps the chain at an even length.

Detailed route
--------------

The route ran on the 53 changed nets with guides, the guides of the
51,523 unchanged nets cleared, and the tree's non-default rule taken off
75 unchanged clock nets for the route and put back after it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 148.
   Total wire length = 286260 um.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 1.      (iterations 3 to 14)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:00:19, elapsed time = 00:12:46, memory = 21592.92 (MB), peak = 24296.60 (MB)

Frozen figures
==============

From the sign-off run's ``frozen`` check on ``6_final.odb``, against the
rebuilt release 1.2 database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``routed-11``
     - Needed by the change
   * - ``cells_added``
     - 18
     - 18: two destination flip-flops (``SDFHx1``), the leaf's copy
       (``BUFx24``), an XOR2 and an AND5 for the header and an inverter for
       its complement, four AND2 for the unicast port decode, four AO221
       for the next destination bit, and for each new flip-flop an inverter
       and an OA21 hold mux
   * - ``cells_removed``
     - 4
     - 4: the retired gates, listed under ``[frozen]`` with their reason
   * - ``cells_resized``
     - 4
     - 4: ``_618_``, ``_615_``, ``_609_``, ``_673_``, AND3x1 to AND2x2 in
       place
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 129
     - 53 nets whose pins changed; the router rerouted 76 unchanged nets
       beside them, among them clock nets whose rule was taken off for
       the route

The new cells displaced 32 fill and decap cells of release 1.2, and 23
new ones fill the gaps (``eco: fill`` above). The check does not count
fill cells.

Leaf split
==========

The typical corner, the corner of the clock slew limit, on the flow's
extraction of each database (``make finish-fce_top_eco`` writes
``eco_timing_typical.txt``; release 1.2's figures come from the same
script run on the base database of the rebuild checkout, whose layout
equals this run's by hash). Sign-off's clock slew
reads the flip-flops' clock pins, and its figure is in the next table.

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.2: sinks, worst slew
     - Release 1.3: sinks, worst slew
   * - ``clknet_3_3_0_u_packet_parser/output_clk`` (the split leaf)
     - 14, 59.9 ps
     - 1, 9.5 ps
   * - ``clknet_3_3_0_u_packet_parser/output_clk_split`` (its copy)
     - -
     - 13, 15.9 ps
   * - ``clknet_2_1__leaf_u_packet_parser/decode_clk`` (with the new flops)
     - 10, 13.4 ps
     - 12, 13.8 ps
   * - ``clknet_0_u_packet_parser/output_clk`` (the trunk above the leaves)
     - 8 buffer inputs, 35.5 ps
     - 9 buffer inputs, 62.0 ps (the copy), 42.0 to 56.2 ps (the others)

The split takes the leaf from 59.9 to 15.9 ps. Its cost is on the
trunk above it: the copy's input, 34 um (Manhattan) from the nearest of
the trunk's other loads and 65 um from its driver, raises the trunk's load
from 7.9 to 12.7 fF in the flow's extraction, and the trunk's slew at
the buffer inputs from 35.5 to 62.0 ps at the typical corner. That is a
buffer input inside the tree, not a clock pin of a register; the slew
limit of the specification reads the registers' clock pins, where the
parser's leaves now read at most 37.9 ps. It stands under Weaknesses.

Hold on the flops that moved and on the new ones is part of every
corner's sign-off timing below; from the ECO's report at the fast corner,
the changed registers' worst hold slack is +12.65 ps, at ``config_address[2]``'s scan input (flow extraction); the top's worst hold path at the fast corner in sign-off starts at ``config_data[8]``, one of the flops that moved to the copy (+9.03 ps, against +9.74 ps on an input port path in ``routed-10``).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - ``fce_rx``
     - ``fce_top_eco``
   * - verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (30 passed)
   * - setup, slow corner
     - +20.6 ps
     - +41.4 ps (+41.5 ps in ``routed-10``)
   * - hold, worst corner
     - +10.38 ps (fast)
     - +9.03 ps (fast), ``config_data[8]`` to the configuration
       distribution's ``g_pair[1].data[8]`` (+9.74 ps in ``routed-10``)
   * - clock slew, typical corner
     - 40.7 ps
     - 38.3 ps at ``u_sample_input/sample_data[96]`` (59.9 ps in
       ``routed-10``), at most 60 ps
   * - port skew, core clock
     - 40.7 ps
     - 9.2 ps (slow), at most 50 ps
   * - IR drop
     - 0.395% VDD, 0.347% VSS (at most 0.8%)
     - 1.460% VDD, 1.526% VSS (at most 2.2%), as in ``routed-10``
   * - power, workload
     - 44.5 mW
     - 244.17 mW (244.2 mW in ``routed-10``), each partition at 44.5 mW
   * - die area
     - 23,269.7 um2 (at most 23,850)
     - 134,027 um2 (at most 136,700)
   * - coverage
     - 100% lines, 100% branches
     - 100% lines, 99.4% branches, on the patched RTL
   * - mutants
     - 30 of 30, 20 of 20 in control
     - 28 of 30, 19 of 20 in control
   * - frozen
     - not applicable
     - pass: placement, pins, pin order and outline 0 changes; no
       exception without a change
   * - equivalence
     - pass
     - pass against the patched RTL resynthesised: 133 outputs, 6,366
       registers' next states, 6,352 clocks and resets, 1,545 macro inputs
   * - drc, lvs, routing
     - pass
     - pass; 0 violations

Timing by mode and corner
=========================

Worst slack of the sign-off runs (ps):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``fce_rx``, ``func``
     - +20.6 / +277.7 / +369.7
     - +35.91 / +19.50 / +10.38
   * - ``fce_rx``, ``shift``
     - +527.9 / +662.2 / +738.6
     - +35.91 / +19.50 / +10.38
   * - ``fce_top_eco``, ``func``
     - +41.4 / +158.3 / +222.6
     - +22.70 / +16.11 / +9.03
   * - ``fce_top_eco``, ``shift``
     - +514.2 / +665.8 / +745.7
     - +22.70 / +16.11 / +9.03

Every figure is at least +5 ps, the aim of the release.

Flat timing
===========

``make flat-timing`` (``scripts/flat_timing.py fce_top_eco``), both
netlists with their parasitics, the top's constraints as its sign-off run
wrote them:

.. code-block:: text

   Flat timing of fce_top_eco, slack in ps
    mode  corner  setup_wns  hold_wns  out_setup  out_hold  exit
    func      SS      20.57     20.17    4424.32     48.61     0
    func      FF     222.60      9.03    4509.24     29.71     0
   shift      SS     514.24     20.17    5011.82     48.61     0
   shift      FF     738.57      9.03    5314.48     29.71     0
   flat timing: PASS

Scan chains
===========

.. code-block:: text

   scan flush: chain 0 on core_clk: length 6088, 256 bits compared, PASS
   scan flush: chain 1 on sample_clk: length 254, 256 bits compared, PASS
   scan flush: chain 2 on core_clk: length 4018, 2326 bits compared, PASS
   scan flush: chain 3 on sample_clk: length 49, 461 bits compared, PASS
   ...
   SCAN FLUSH PASS: 10 chains, 22610 flops, 11660 bits compared, 0 chains failed
   SCAN CUT TEST PASS: chain 0 cut at flop 2009 (tie), 1 chains FAIL as expected, 1 PASS

Chain 0 grew from 6,086 to 6,088 flops and stays even, so it returns the
pattern true; the partitions' sample chains keep 49 flops and return it
inverted (*Integrating Caminha-FCE*, section Scan).

Hold buffers
============

``make hold-buffers`` on the final databases (the ECO's for the top):

.. code-block:: text

   Hold buffers of fce_rx at 6_final: total 1673 (441.79 uW)
   Hold buffers of fce_top at 6_final (build/flow/results/asap7/fce_top/eco/6_final.odb)
   class               buffers  endpoints   power_uW  level_%
   scan shift               56         51      19.35    0.007
   SRAM inputs             112        132      61.92    0.023
   level ports            1037       6563      60.21    0.023
   gated vs free           139        251      39.15    0.015
   gated vs gated          106        107      22.56    0.008
   same branch             492        542     127.08    0.048
   total                  1942       7640     330.27    0.124

The ECO added no hold buffer: the top's count equals release 1.2's 1,942.

Hand-off and release runs
=========================

``signoff run signoff/fce_rx.toml --release`` in the run's checkout, with
an ``--out`` of its own and started while the top was routing, read:

.. code-block:: text

   SIGNOFF PASS fce_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Without the partition bench it caught 29 of 30 mutants and 16 of 20 in
control, as in ``routed-10``. 

``make handoff`` in the same checkout wrote the views of both levels, the
top's from the ECO's final database and the partition's from release
1.2's, and passed its 58 checks at each (``handoff: fce_rx PASS, 58
checks``, ``handoff: fce_top PASS, 58 checks``). Its manifest names the
ECO (``fce_top is release 1.2's routed database (stage finish-fce_top)
with the ECO script eco/multicast.tcl applied (stage eco-fce_top)``) and
reads the checkout as ``1 tracked files changed``: ``runs/signoff.csv``,
to which the sign-off runs add their figures, committed afterwards.

``signoff run signoff/fce_top_eco.toml --release``, with an ``--out`` of
its own, beside the hand-off, read:

.. code-block:: text

   SIGNOFF PASS fce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Without the project's benches it caught 27 of 30 mutants and 19 of 20 in
control, as release 1.2's top did in ``routed-10``.

Picture
=======

.. image:: pictures/fce_top_eco_routed-11.png
   :alt: The ECO's region around the packet parser, M2 to M5, routed-11

The ECO's region of this run's final database, from (44, 168) to
(92, 202) um, M2 to M5 with the cell outlines (``SHOW='^(OUTLINE|M[2-5])$'
BOX="44 168 92 202" scripts/layout_picture.sh``). The packet parser's
configuration registers with the new cells lie either side of the memory
in the middle; the routing matches trial 6 of ``eco-1``.

Weaknesses
==========

- The split raised the slew on the trunk of the parser's output gate, at
  the leaf buffers' inputs, from 35.5 to 62.0 ps at the typical corner. A
  smaller copy (``BUFx12``) or a copy fed from the trunk's near end would
  load it less. It was not tried, because the route of each trial takes
  about 20 minutes and the release run three hours.
- The multicast test's core reset falls in a gap between beats
  (``signoff/pending``, ``multicast_reset_gap``).

Time
====

The run took 2 hours 43 minutes at twelve threads a stage, with the
partition's release run sharing the machine during the top's route. A first
clean checkout of the same commit stopped 28 minutes in, when the kernel's
out-of-memory killer ended the partition's detailed route (17 GB) while two
release sign-off runs and a CI run of another checkout shared the machine;
it was removed and the run started again from a new clone.
