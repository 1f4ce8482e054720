=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each row below is a fault that was
shown with a concrete failing case, the fix taken into the specification, and
the test or run that covers it. Rows R1 to R4 come from a second reading of
the plan against the requirements, in which nothing was run.

Test names refer to the testbench runs (``+test=NAME``). The result column
gives what run ``routed-2`` showed. That run is the whole sign-off run on each
level's routed layout from a clean checkout, with the four-state reset run and
the project's checks (run record *Sign-off from a clean checkout
(routed-2)*). A row that names a later run gives that run's result
instead (run records *Sign-off from a clean checkout (routed-3)*,
*(routed-4)* and *(routed-5)*).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - S1
     - A reset of one domain alone is not seen by the other. After a core
       reset the FIFO write pointer jumps, stale words are played with
       ``rx_valid`` high and the latency depends on where the pointers
       stood. A sample reset lets the core overwrite unread words and the
       reset toggle reads as a sample.
     - serious
     - Each pin is synchronised into both domains. The stream restart clears
       both sides of every crossing, the stream path and playout, and
       ``rx_valid`` restarts from the first block after both resets.
     - ``reset_core`` and ``reset_sample``, and crossings in sign-off
     - bench runs pass; crossings pass on both levels' final netlists
   * - S2
     - The first block after a reset adds the tail memory's power-up or stale
       contents.
     - serious
     - The first frame after a restart adds zero in place of the tail.
     - ``reset_core`` and ``reset_sample``, and gate-level runs from random
       and all-ones starts
     - bench runs pass; every gate-level run passes on both levels'
       synthesised and final netlists
   * - S3
     - A second commit while one is pending swaps back, a register-only commit
       swaps in an unwritten set, and a commit for one partition makes the
       others use stale responses.
     - serious
     - Each partition has a swap bit and swaps only with a full shadow set.
       Registers are copied and never swapped, and ``s_axis_tready`` is low
       from the cycle after a commit until the partitions take it.
     - ``commit_rules``
     - ``commit_rules`` passes
   * - S4
     - A synchronous reset cannot reach flip-flops behind a closed clock gate,
       so ``s_axis_tready`` and ``rx_valid`` stay high through a reset.
     - serious
     - Every clock gate's enable includes its domain's resets.
     - ``reset_idle`` and the four-state Icarus run
     - ``reset_idle`` and the four-state run pass (no unknown control output
       from edge 4 to edge 887)
   * - S5
     - Macros clocked every cycle draw about 2.8 mW each, 270 mW for 63, and
       the top's grid share of the drop is exceeded.
     - serious
     - Each macro clock is gated by its access enable. Bumps stand at most
       50 um apart, and the drop is split 0.8% in the partition and 2.2% at
       the top.
     - sign-off power and ir at both levels
     - partition 44.3 mW and 0.395% drop; top 2.19% (VDD) and 2.13% (VSS)
       with each partition at its own run's power, both within their
       shares
   * - S6
     - The partitions block M1 to M6 up to the east edge, so no receive pin
       or port buffer fits beside them.
     - serious
     - A strip of top rows about 5 um wide along the east edge holds the
       receive pins on M4 and their buffers.
     - sign-off electrical; floorplan check
     - floorplan check passes; every receive port has its buffer in the
       east strip (sign-off electrical passes at both levels)
   * - M1
     - Frame starts can be 2,082 cycles apart, so the gap can be 34 cycles.
     - minor
     - The specification states 34 to 37 and nothing depends on the count.
     - ``clock_slow``, ``clock_fast``
     - both pass
   * - M2
     - A free-running slot counter in the folded inverse transform lands a
       value in the wrong phase after each gap.
     - minor
     - The inverse transform advances only on a complete position and
       restarts its slot phase with each one.
     - ``workload``
     - passes
   * - M3
     - With a long pipeline the FIFO fill reads the overlap memory before the
       sum is written.
     - minor
     - The fill never passes the last sum written, and the playout count
       allows for the pipeline and the read-ahead.
     - ``workload``
     - passes
   * - M4
     - A commit just before a frame start may be taken by either of two
       frames, and nothing says which.
     - minor
     - The specification names the window, and the testbench accepts either
       frame inside it.
     - ``commit_window``
     - passes
   * - M5
     - Packing two samples a word cannot hold in the partition, where one
       sample fills a word.
     - minor
     - Packing applies at the top. Partition lines make one read and one
       write per slot, with a fixed order on the shared macro.
     - ``workload``
     - passes
   * - M6
     - The logic budget left out the flip-flop and used 5% derate on the
       macros.
     - minor
     - The budget counts 770 ps of logic and wire per stage and 240 ps of
       macro access, with a 10% macro derate.
     - placed timing at the slow corner
     - setup met at both levels after placement (run placed-1)
   * - M7
     - One register per partition leaves a 94 um hop from the die's middle to
       the outer partitions.
     - minor
     - Two register stages of fan-out, with the same count to each
       partition.
     - placed and routed timing of the broadcast, flat across the hierarchy
     - flat timing of run ``routed-5``: the spectrum ports of all four
       partitions hold +289 ps of setup at the slow corner and +75.7 ps of
       hold at the fast corner
   * - M8
     - The latency estimate left out two frame gaps and the register stages.
     - minor
     - The estimate counts about 4,300 core cycles of processing and 832
       sample times in all.
     - ``workload`` latency figure on all four ports
     - 832 on all four ports
   * - R1
     - A sample reset while a commit is pending removes the frame that carried
       it. No later frame carries a commit, so ``s_axis_tready`` stays low
       until a core reset, and stages 1 and 2 keep a different scaling from
       the rest.
     - serious
     - The commit stays in core configuration state, which a stream restart
       does not clear, and is attached again to the first frame after the
       restart for every stage and partition.
     - ``reset_sample``
     - passes
   * - R2
     - After a core reset, the first commit ends the zero-coefficient period
       for every partition, so a partition that does not swap multiplies by
       power-up memory contents.
     - serious
     - Each partition keeps a coefficient-valid flag, cleared by core reset
       and set only when that partition swaps. Its products are zero while the
       flag is clear.
     - ``commit_rules``
     - passes
   * - R3
     - A short reset pulse is missed by the other domain's synchroniser, or
       the core leaves restart before the sample side has had an edge to clear
       its toggle, which then reads as a false sample.
     - serious
     - Each pin is captured asynchronously in both domains, and the core's
       restart is held until the sample domain's restart register is seen low
       through a synchroniser.
     - ``reset_pulse``
     - passes
   * - R4
     - A write counter reaches 1,024 after part of a set is written twice, so
       a partly stale set is swapped in.
     - minor
     - A set is full only when words 0 to 1,023 were written in ascending
       order. A next-word pointer advances only on a write to the word it
       names.
     - ``commit_rules``
     - passes

ECO 1: multicast coefficient write (release 1.3)
================================================

Release 1.3 adds the multicast coefficient write (opcode 4) as an ECO on the
routed top of release 1.2. Only the packet parser changes. The change was
read once, for faults in operation, at limits and against the budgets, and
the multicast function held in the cases worked through: back-to-back
packets with a new mask, a unicast after a multicast to the same word,
commits after a multicast's last beat, a mask of zero, words past 1,023, a
header with ``s_axis_tlast``, and each reset alone. Rows E1 to E4 are the
faults that this reading showed. Rows E5 to E7 come from a further reading
of the RTL patch and of the gate-level change that the ECO script makes,
and row E8 from the ECO's routed layout.

The ``multicast`` test runs on the patched sources (``make bench-eco``)
and passes there, and it fails on release 1.2's RTL. The layout checks
are those of the ECO's own sign-off run in run ``routed-11`` (run record
*Release 1.3 (routed-11)*), which read SIGNOFF PASS on the ECO'd top.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The packet parser's output-gate clock leaf reads 59.9 ps of slew
       against the 60 ps limit in run ``routed-10``. One more clock pin, a
       buffer input or a new wire coupled beside it pushes the leaf over.
     - serious
     - The ECO splits that leaf before it adds anything. The sinks far from
       the leaf's driver move to a copy of the driver placed at their centre,
       and hold is timed on the flops that move. New cells and wires are kept
       out of both leaves' areas, and the two new flip-flops are placed on a
       decode-gate leaf that has margin.
     - clock slew in the ECO's sign-off run on its routed, extracted
       database (``routed-11``): the split leaf reads 9.5 ps on one sink
       and its copy 15.9 ps on 13 at the typical corner, the decode leaf
       with the new flops 13.8 ps, and the worst clock pin of the top
       38.3 ps (59.9 ps in ``routed-10``)
   * - E2
     - Every free site of the routed top holds a filler, and retiring the
       decode of ``coefficient_port`` removes cells. An ECO that keeps the
       placement therefore fails the frozen check on the removed cells, and
       registers left without a counterpart fail equivalence.
     - serious
     - The ECO's ``[frozen]`` table lists the removed fillers and the retired
       decode cells as exceptions, with the reason. The two
       ``coefficient_port`` flip-flops are reused as bits 0 and 1 of the new
       ``destination`` mask, so only two flip-flops are added.
     - the ECO's sign-off run, frozen and equivalence checks
       (``routed-11``): both pass, with 18 cells added, 4 removed, 4
       resized and none moved
   * - E3
     - The plan placed the opcode compare ahead of ``config_valid``, where
       ``beat_data`` holds a payload beat and no longer the header.
     - serious
     - The header is decoded in the header cycle into ``destination``
       (one-hot for opcode 1, the header's mask for opcode 4), which drives
       ``config_valid`` on each payload beat.
     - ``multicast``, against the model
   * - E4
     - The integration guide stated that every scan chain has an even
       length, but the partition sample chains hold 49 flops.
     - minor
     - *Integrating Caminha-FCE* (section Scan) now gives chain 0's length
       in release 1.3 and states that a chain of odd length returns the
       pattern inverted. The ECO keeps chain 0 at an even length.
     - scan flush of the ECO netlist (``routed-11``): all ten chains
       pass, chain 0 with 6,088 flops
   * - E5
     - A multicast with a mask of zero still clocks ``config_address`` and
       ``config_data`` on its payload beats, because the output gate is
       enabled by the coefficient write, which does not look at the mask.
       No ``config_valid`` bit rises, so no partition is written.
     - minor
     - None. The cost is the power of those registers for one packet, and
       no write reaches a partition.
     - ``multicast``, whose mask-zero packet is compared with the model
   * - E6
     - An opcode other than 1 or 4 is taken as a coefficient header by the
       rewritten decode.
     - none found
     - None needed. All sixteen opcodes were worked through. The gates
       accept a header with bits 63 and 61 clear and bits 62 and 60
       different, which holds for 0001 and 0100 and for no other opcode
       (0000 and 0101 have those two bits equal). Destination bit ``r``
       then loads header bit 48 + ``r`` when bit 62 is set and the decoded
       port otherwise.
     - equivalence of the ECO layout with the patched RTL resynthesised
       (``routed-11``, pass), and the unknown opcode of ``packets``
   * - E7
     - A host that sends opcode 4 to a release 1.2 part loses the packet
       without any sign, because release 1.2 discards opcode 4 and the block
       has no version register.
     - medium, for system integration
     - None in the ECO, which adds no register. *Caminha-FCE interface*
       (section Packet format) states that release 1.2 discards opcode 4,
       and *Integrating Caminha-FCE* (section Release 1.3) tells you to
       match the host's configuration software to the release.
     - none, since the block does not change
   * - E8
     - The copy of the leaf's driver, a ``BUFx24`` 34 um (Manhattan) from
       the nearest of the trunk's other loads, adds 4.8 fF to the trunk of the parser's
       output gate, whose slew at the leaf buffers' inputs rises from
       35.5 to 62.0 ps at the typical corner (found on the layout of
       ``routed-11``, not in the reading of the plan).
     - minor
     - None in release 1.3. Those are buffer inputs inside the tree; the
       registers' clock pins below them read 37.9 ps or less, and the
       top's worst clock pin 38.3 ps. A smaller copy, or one fed from the
       trunk's near end, would load it less.
     - the ECO's timing report, ``eco_timing_typical.txt`` (``routed-11``)
