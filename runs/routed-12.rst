=========================
Release 1.4 (routed-12)
=========================

Run ``routed-12`` is one ``make -j2 signoff`` from a clean checkout of
commit 8cfcda4, at twelve threads a stage. It rebuilt release 1.2's
databases, applied release 1.3's ECO to the top and release 1.4's to the
partition, finished both and signed them off. It exited 0 after 6 hours
23 minutes (22,990 s), with SIGNOFF PASS on the ECO'd partition (``signoff/fce_rx_eco.toml``) and
on release 1.3's top with it (``signoff/fce_top_eco2.toml``), and every
own check passing. In the same checkout, ``make hold-buffers``, ``make
handoff`` and ``signoff run --release`` at both levels followed, and all
passed. This is release 1.4.

The ECO's trials and the first sign-off runs of its database, made stage
by stage in a working checkout, are in *ECO 2 on the routed partition
(eco-2)*. This record gives the run of the committed chain.

Rebuilt databases
=================

The run rebuilt what ``eco-2`` signed off. ``make check-base`` passed on
release 1.2's layouts, and the ECO'd partition's files equal those of
``eco-2``:

.. list-table::
   :header-rows: 1

   * - File
     - Against ``eco-2``
   * - ``fce_rx/eco/6_final.def``, ``6_final.v``
     - equal byte for byte
   * - ``fce_rx/eco/fce_rx.lef``, ``fce_rx_slow.lib``, ``fce_rx_typical.lib``, ``fce_rx_fast.lib``
     - equal byte for byte
   * - ``fce_rx/eco/6_final.spef``
     - equal apart from the ``*DATE`` line
   * - ``fce_rx/eco/6_final.gds``
     - equal with the time stamps of the library and its cells set to zero
   * - ``fce_top/eco2/6_final.def``, ``6_final.v``
     - equal byte for byte
   * - ``fce_top/eco2/6_final.spef``
     - equal apart from the ``*DATE`` line
   * - ``fce_top/eco2/6_final.gds``
     - equal with the time stamps set to zero

So the timing step's five cells, which ``eco/restart_timing.tcl`` names
from the paths of one sign-off run (``signoff/pending``,
``eco2_flow_timing``), are those of the database that the chain builds,
and every figure below equals the one that ``eco-2`` gave.

Stage times
===========

With ``-j2``, the partition's ECO, its finish and its sign-off run ran
beside the top's flow, each stage at twelve threads, so the two routes
shared the machine's 15 cores. The partition's release run shared the
top's route, and the top's release run the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - partition, synthesis to abstract (release 1.2)
     - 88 minutes (5,295 s), of which the route stage 59 minutes (3,544 s)
   * - top, floorplan to finish (release 1.2)
     - 143 minutes (8,551 s), of which the route stage 105 minutes (6,308 s)
   * - partition ECO (``eco-fce_rx``, routes the whole partition)
     - 64 minutes (3,861 s), beside the top's tree and route
   * - partition timing step, finish and views
     - 8.5 minutes (65, 271 and 177 s)
   * - partition sign-off run
     - 28 minutes, beside the top's route
   * - top ECO (``eco-fce_top``)
     - 36 minutes (2,173 s)
   * - top finish in flow variant ``eco2``
     - 7.8 minutes (465 s)
   * - top sign-off run
     - 82 minutes, most of it in drc, beside the top's release run
   * - own checks
     - 22 minutes

Sign-off
========

The closing lines of the two sign-off runs:

.. code-block:: text

   SIGNOFF PASS fce_rx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fce_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``fce_rx_eco``
     - ``fce_top_eco2``
   * - setup, slow corner
     - +20.87 ps
     - +41.4 ps
   * - hold, worst corner
     - +7.39 ps (fast)
     - +9.03 ps (fast)
   * - clock slew, port skew (core clock)
     - 40.8 ps, 37.2 ps
     - 38.3 ps, 9.2 ps
   * - IR drop
     - 0.395% VDD, 0.347% VSS
     - 1.460% VDD, 1.526% VSS
   * - power, workload
     - 44.52 mW
     - 244.22 mW
   * - coverage
     - 100% lines, 100% branches
     - 100% lines, 99.4% branches
   * - mutants
     - 30 of 30, 20 of 20 in control
     - 28 of 30, 19 of 20 in control
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - frozen
     - pass: 13 cells added, 8 removed, 5 resized, 0 moved
     - pass against release 1.2's top: 18 cells added, 4 removed, 4 resized, 0 moved

Own checks
==========

The own checks ran at the end of ``make -j2 signoff`` on the release's
netlists, databases and sign-off runs. Their closing lines:

.. code-block:: text

   fce_top/base/6_final.def: OK
   fce_top/base/6_final.v: OK
   fce_rx/base/6_final.def: OK
   fce_rx/base/6_final.v: OK
   check_targets: pass  ir drop/VDD: 0.395% in the partition + 1.460% at the top = 1.855% (at most 3%)
   check_targets: pass  ir drop/VSS: 0.347% in the partition + 1.526% at the top = 1.873% (at most 3%)
   check_targets: 10 passed, 0 failed
   SCAN FLUSH PASS: 2 chains, 4067 flops, 512 bits compared, 0 chains failed
   SCAN FLUSH PASS: 10 chains, 22610 flops, 11660 bits compared, 0 chains failed
   SCAN CUT TEST PASS: chain 0 cut at flop 2009 (tie), 1 chains FAIL as expected, 1 PASS
   flat timing: PASS; reports under .../flat/fce_top_eco2
   xcheck: PASS, no unknown control output from edge 4 to edge 887
   signoff: fce_rx_eco reads SIGNOFF PASS
   signoff: fce_top_eco2 reads SIGNOFF PASS

Flat timing (ps), both netlists with their parasitics and the top's
constraints as its sign-off run wrote them:

.. code-block:: text

    mode  corner  setup_wns  hold_wns  out_setup  out_hold
    func      SS      20.87     20.17    4422.16     56.23
    func      FF     222.60      7.39    4507.15     31.66
   shift      SS     514.24     20.17    5044.39     56.23
   shift      FF     728.74      7.39    5336.81     31.66

Hand-off and release runs
=========================

``signoff run signoff/fce_rx_eco.toml --release``, with an ``--out`` of its
own, started once the partition's sign-off run had passed, beside the top's
route, and read after 26 minutes:

.. code-block:: text

   SIGNOFF PASS fce_rx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Without the partition bench it caught 29 of 30 mutants and 16 of 20 in
control, as release 1.2's partition did in ``routed-10``. The draw is the
same as in the run's own sign-off, where the partition bench caught all
five survivors (tests ``partition_gaps``, ``partition_playout`` and
``partition_restart_pulse``). Four of them are in control: the
overlap-add's ``written_count[7]`` stuck at 0, the output stage's
``playing`` held at 1 after ``if (!clear_n)`` and its ``show`` with
``fifo_data[32]`` stuck at 1, and the accumulator's
``registered_core_restart_n`` stuck at 1 at ``sum_valid``.

``make handoff`` in the same checkout wrote the views of both levels and
passed its 58 checks at each (``handoff: fce_rx PASS, 58 checks``, after
the partition's sign-off run; ``handoff: fce_top PASS, 58 checks``, after
the top's). Among them, the hold and setup slack of each mode and corner
read back equal to sign-off's (``hold-func-typical: pass, 19.709 ps,
sign-off 19.709 ps`` in the partition). Its manifest reads the checkout as
``8cfcda4... (clean)``, names the partition's ECO script and says that the
top's database is the one that stage ``eco-fce_top`` wrote, copied
unchanged.

``signoff run signoff/fce_top_eco2.toml --release``, with an ``--out`` of
its own, started once the top's finish had ended, beside the top's
sign-off run, and read after 80 minutes:

.. code-block:: text

   SIGNOFF PASS fce_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Without the project's benches it caught 27 of 30 mutants and 19 of 20 in
control, as release 1.3's top did in ``routed-11``.

``make hold-buffers`` on the final databases counted 1,673 hold buffers
in the partition (440.50 uW) and 1,942 at the top (330.27 uW), as in
release 1.3.

Not run
=======

Every step that the release asks for ran and passed. CI did not run on
the release commit in this checkout; it runs on each landing. The
pictures of this layout are those of *ECO 2 on the routed partition
(eco-2)* and *Release 1.3 (routed-11)*, whose databases this run rebuilt.
