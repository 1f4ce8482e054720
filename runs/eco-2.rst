=====================================================
ECO 2 on the routed partition (eco-2)
=====================================================

Runs ``eco-2`` are the first trials of ``eco/restart.tcl``, the ECO of
release 1.4 on the routed partition. It makes the output FIFO's write side
clear its pointers only while it sees the read side's restart through a
two-flop synchroniser, and takes the restart out of the entries' clock-gate
enables (``eco/restart_rtl.patch``). The logic change and the placement ran
as planned in every trial. The detailed route did not close in any of the
four, so the ECO has no routed database, no sign-off run and no release.
Release 1.3 stays the signed-off release.

Base
====

The base is release 1.2's partition, which release 1.3 kept, rebuilt by
``make -j2 signoff`` at twelve threads in a clean checkout of commit
e7801a0. Its DEF and netlist equal ``routed-10``'s by hash:

.. code-block:: text

   fce_rx/base/6_final.def: OK
   fce_rx/base/6_final.v: OK

The trials ran the ECO script by the flow's ``run`` target in flow variant
``eco`` at twelve threads, beside the top's route of that rebuild.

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

In every trial the first route stopped on a pin of an untouched net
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

What was not tried
==================

Routing the changed nets with every released net of the FIFO's region
(its clock buffers, gates and entry flops) taken off and given guides by a
full global route before the first detailed route, and placing the new
enable gates away from the rows of the entries' BUFx24 clock buffers. The
help of the sign-off command reports that destroying every wire and keeping
the guides routed an ECO in 20 minutes on a block of this size; that was not
tried either. No sign-off check has run on any trial.
