=====================================================
ECO 1 on release 1.2's routed top (eco-1)
=====================================================

Runs ``eco-1`` are the trials of ``eco/multicast.tcl``, the ECO that adds
the multicast coefficient write (opcode 4) of release 1.3 to release 1.2's
routed top. The split of the clock leaf, the logic change, the placement
and the scan stitch ran as planned from the first trial. The detailed
route stopped in trials 2 to 5 and routed clean in trial 6, once the
released clock wires no longer carried their non-default rule through the
route. Trial 6's database was finished by the flow's final report and GDS
steps and signed off with ``signoff/fce_top_eco.toml``, by hand commands
in the same checkout and not by ``make signoff``. Release 1.3 is therefore
not marked, and run ``routed-11`` was not made.

Base
====

The base is release 1.2's top, rebuilt by ``make`` at twelve threads in a
clean checkout of commit dea240a, whose flow and sources are those of
release 1.2. ``make check-base`` compares its layouts with those of run
``routed-10``:

.. code-block:: text

   fce_top/base/6_final.def: OK
   fce_top/base/6_final.v: OK
   fce_rx/base/6_final.def: OK
   fce_rx/base/6_final.v: OK

The trials ran the ECO stage in that checkout at twelve threads (trial 2
at eight, beside the base build), with the script as the table under
Routing gives it.

The change
==========

The change in the gates follows the RTL patch ``eco/rtl.patch``. The
coefficient header becomes valid, header, not bit 63, not bit 61 and bits
62 and 60 unequal, which holds for opcodes 1 and 4 alone. Each destination
bit loads, on that header, bit 48 + r when bit 62 is set and the decoded
port otherwise. ``config_valid[r]`` takes destination bit r in place of the
port decode. The script finds every gate that it edits by tracing from the
registers (``coefficient_port``, ``word_address[0]``, ``config_valid``) and
checks each one's kind before it edits:

.. code-block:: text

   eco: header decode u_packet_parser/_548_ and u_packet_parser/_552_, port selects u_packet_parser/_618_ u_packet_parser/_615_ u_packet_parser/_609_ u_packet_parser/_673_
   eco: chain 0: u_packet_parser/coefficient_port\[1\]$_DFFE_PP_, then the two new flops, then u_packet_parser/swap_bits\[2\]$_DFFE_PP_; length 6088

The sign-off run's frozen check gives the figures (trial 6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Cells
   * - ``cells_added``
     - 18
     - 2 destination flops (``SDFHx1``), the leaf's copy (``BUFx24``), an
       XOR2 and an AND5 for the header and an inverter for its complement,
       four AND2 for the unicast port decode, four AO221 for the next
       destination bit, and for each new flop an inverter and an OA21 hold
       mux
   * - ``cells_removed``
     - 4
     - ``_548_`` (AND3) and ``_552_`` (OR3) of the old header decode,
       ``_550_`` and ``_662_`` (NAND2) of the old port load, listed under
       ``[frozen]`` with the reason
   * - ``cells_resized``
     - 4
     - ``_618_``, ``_615_``, ``_609_``, ``_673_``: AND3x1 to AND2x2, of the
       same footprint, in place and under the same name
   * - ``cells_moved``
     - 0
     -
   * - ``nets_rerouted``
     - 129
     - the 53 nets whose pins changed, and 76 that the router touched
       beside them

The change needed exactly these cells. The frozen check does not count
fill cells: the new cells displaced 32 fill cells of release 1.2, and 23
new ones fill the gaps that they left. Placement, pins, pin order and
outline read 0 changes beyond the four listed cells.

Leaf split
==========

The output gate's leaf ``clknet_3_3_0_u_packet_parser/output_clk`` holds
14 sinks. Its driver stands beside the parser's decode logic, one sink lies
1.8 um from it, and the other 13 lie 45.4 to 53.8 um away in one cluster of
6 x 9 um by the configuration registers:

.. code-block:: text

   eco: leaf clknet_3_3_0_u_packet_parser\/output_clk: 14 sinks, worst slew 61.3 ps, driver clkbuf_3_3_0_u_packet_parser\/output_clk (BUFx24_ASAP7_75t_L)
   eco: moving 13 sinks, 45.4 to 53.8 um from the driver, to a copy at (84.20, 176.92)
   eco: keep-out areas of the split leaves: {52.22 196.24 55.43 198.78} {81.00 172.75 86.67 183.12} um
   eco: clkbuf_3_3_0_u_packet_parser\/output_clk_split placed 4.13 um from the centre of its sinks

The copy takes the whole far cluster and not half the sinks. In trial 1,
which moved the seven farthest, six far sinks stayed on the driver's
45-um wire, and the driver's leaf still spanned the parser, so its
keep-out area (52.2 to 85.9 by 174.4 to 198.8 um) pushed the new decode
cells up to 16 um away from the cells they replace. With the far cluster
moved, both leaves are small, and every new cell lies within 2 um of the
cell that it takes over from.

On trial 6's database with the sign-off run's typical parasitics (an
OpenSTA session of its own on ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - Worst slew, typical
   * - ``clknet_3_3_0_u_packet_parser/output_clk``, ``routed-10``
     - 14
     - 59.9 ps (sign-off)
   * - the same leaf after the split
     - 1
     - 9.5 ps
   * - its copy, ``..._split``
     - 13
     - 15.9 ps
   * - ``clknet_2_1__leaf_u_packet_parser/decode_clk``, with the new flops
     - 12
     - 13.8 ps

Hold on the flops that moved and on the new flops, fast corner not loaded
(the session held the typical corner alone): ``config_data[8]`` +130.0 ps
at D and +42.9 ps at SI; ``destination[2]`` +64.8 ps at D and +25.9 ps at
SI; ``destination[3]`` +68.4 ps at D and +25.2 ps at SI. The sign-off run
gives every corner.

Routing
=======

.. list-table::
   :header-rows: 1

   * - Trial
     - Script
     - Route
     - Violations after iterations 0 and 1
     - Outcome
   * - 2
     - before the guide and fill steps
     - incremental global route, then the detailed router with guides on
       every net
     - 331, 319 at 30% of iteration 1
     - stopped after 64 minutes in iteration 1 (8 threads, shared
       machine); track assignment took 212,089 vertical and 150,435
       horizontal wires, every net of the die
   * - 3
     - before the fill step
     - guides kept on the 53 changed nets alone
     - 349, 184
     - stopped in iteration 2 with DRT-1231
   * - 4
     - as in commit 707990e
     - as trial 3, with the filler and decap cells taken out for the route
     - 349, 187
     - stopped in iteration 2 with DRT-1231, on the same pin
   * - 5
     - as in commit 2ce8bb2
     - as trial 4, and on DRT-1231 the blocked pin's net rerouted too
     - 349, 187
     - stopped in iteration 2 with DRT-1231, before the retry
   * - 6
     - as in commit 40d14f1
     - as trial 5, with the clock tree's non-default rule taken off the
       unchanged nets for the route
     - 148, 24
     - 0 violations after 16 iterations, 17.6 minutes in all

Trials 3 to 5 stopped on the same line:

.. code-block:: text

   [INFO DRT-0184] Done with 362 vertical wires in 17 frboxes and 295 horizontal wires in 10 frboxes.
   [INFO DRT-0199]   Number of violations = 349.
   [INFO DRT-0199]   Number of violations = 187.
   [ERROR DRT-1231] Pin u_fft_pipeline/gen_stage\[5\].u_stage/feedback_rounded_i\[6\]$_SDFF_PN1_/SI does not have access point

That pin lies at (56.4, 57.8) um, while every changed net lies above
y = 174 um. The router's report after iteration 1 of trial 5 showed the
cause: 171 of its 187 markers are Metal Spacing between a clock tree net
(``delaynet_*``, ``clknet_*``, ``advance_clk``) and the VDD and VSS rails
on M1 and M2, all over the die. Those are release 1.2's clock wires, which
carry the tree's non-default rule (double spacing); read back by the
router, they break that rule against the rails, and the router rips up
nets beside them. Sign-off's DRC deck passed those wires in ``routed-10``.
The script now takes the rule off the 75 unchanged nets that carry it for
the route and puts it back after it, without editing any wire. Taking the
fill out (trial 4) did not change the count, and stays in the script
because the fill of release 1.2 was placed over wires routed without it.

Trial 6's database named three of its new nets as its new cells, which
Verilog does not allow, and sign-off's first run stopped in reading the
netlist. The nine nets were renamed in trial 6's ``6_1_fill.odb`` by a
one-off OpenROAD session before the final report, and the script was
fixed to give those names (commit 3b60e9e). The script as committed has
not been run since.

Sign-off
========

``signoff run signoff/fce_top_eco.toml --record`` on trial 6's database,
in the checkout of the trials at commit 40d14f1, with the patched RTL
resynthesised by ``make synth-fce_top_eco``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 151 s
   FAIL  frozen       4 of 5 items passed, 192 s
           fail listed: 32 frozen.except names that match no change: FILLER_653_1466, FILLER_653_1488, FILLER_653_1498, FILLER_653_1500, FILLER_715_1027 and 27 more
   PASS  clocks       16 of 16 items passed, 313 s
   PASS  drc          3 of 3 items passed, 1454 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fce_rx: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL fce_top_eco (not signed off): 28 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults, record

Two checks failed, and neither on the layout. The except list named the
32 displaced fill cells, which the frozen check does not count. With the
list cut to the four retired gates (the committed ``[frozen]`` table),
``signoff run --only frozen`` on the same database passed 5 of 5. The
levels check wants the partition's own sign-off run in the same build
folder, which this checkout had not made. The full run has not been
repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``routed-10`` (release 1.2)
     - trial 6 (ECO)
   * - setup SS / TT / FF, func (ps)
     - +41.5 (SS)
     - +41.4 / +158.3 / +222.6
   * - hold SS / TT / FF, func and shift (ps)
     - +9.74 (FF)
     - +22.70 / +16.11 / +9.03
   * - clock slew, typical
     - 59.9 ps
     - 38.3 ps
   * - clock skew / core port skew
     - 73.7 ps / 32.6 ps
     - 73.7 ps / 32.6 ps
   * - top's own power, workload (internal, switching, clock, leakage)
     - 38.30, 9.86, 10.20, 1.46 mW
     - 38.30, 9.86, 10.21, 1.46 mW
   * - IR drop
     - 1.53%
     - 1.39%, with the partitions at their Liberty power alone
   * - DRC / LVS
     - pass
     - pass, 0 violations / pass
   * - die area
     - 134,027 um2
     - 134,027 um2
   * - placed cells
     - 50,822
     - 50,836

The total power reads 66.1 mW against 244.2 mW, because without the
partition's own run in the build folder the partitions count only their
Liberty power (36.5 mW of macros against 214.5 mW); the top's own power
is within 0.01 mW of release 1.2's. The scan flush of the ECO netlist with
the partition's passed: ``SCAN FLUSH PASS: 10 chains, 22610 flops, 11660
bits compared, 0 chains failed``, chain 0 holding 6,088 flops. Not run:
flat timing of the ECO netlist, the four-state reset run on the patched
RTL, the target checks, the hold-buffer count, mutants beyond the sign-off
run's own, and the hand-off.

.. image:: pictures/fce_top_eco_region.png
   :alt: The ECO's region around the packet parser, M2 to M5, trial 6

The picture shows trial 6's routed database from (44, 168) to (92, 202) um,
M2 to M5 with the cell outlines.

Open
====

Release 1.3 is marked only by one ``make signoff`` from a clean checkout
that builds the ECO and exits 0, with the hand-off and ``signoff run
--release`` in that checkout. None of them has run. ``make signoff``'s ECO
stage was not run through ``make`` at all: trial 6 ran the stage's command
by hand, and the final report, GDS and sign-off followed by hand too.

Run ``routed-11`` (*Release 1.3 (routed-11)*) later ran the committed
script through ``make -j2 signoff`` from a clean checkout of commit
d16a2e4, which exited 0, and marks release 1.3.
