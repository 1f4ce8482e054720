=========================
Caminha-FCE interface
=========================

``fce_top`` takes four transmit streams on its west edge and channel
responses and register writes as packets on its north edge, and drives four
receive ports on its east edge. Each receive port is built by one copy of the
partition ``fce_rx``. The data path arithmetic and the reset rules are given
in *Caminha-FCE specification* (sections Data flow and Resets).

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - ``sample_clk``
     - in
     - 1
     -
     - west
     - sample clock, 122.88 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - west
     - sample reset, active low
   * - ``tx_valid``
     - in
     - 1
     - ``sample_clk``
     - west
     - high when the four streams carry a sample
   * - ``tx0_i`` .. ``tx3_q``
     - in
     - 14 each
     - ``sample_clk``
     - west
     - transmit samples, two's complement
   * - ``rx0_valid`` .. ``rx3_valid``
     - out
     - 1 each
     - ``sample_clk``
     - east
     - receive sample valid, one per port
   * - ``rx0_i`` .. ``rx3_q``
     - out
     - 16 each
     - ``sample_clk``
     - east
     - receive samples, two's complement
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - north
     - packet beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - north
     - beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - north
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - north
     - beat accepted when high with ``s_axis_tvalid``
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 10
     - both
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     - both
     - south
     - chain outputs

``scan_in`` and ``scan_out`` bits 0 and 1 are the top's core and sample chains.
Bits ``2 + 2r`` and ``3 + 2r`` are the core and sample chains of partition
``r``. In functional operation ``scan_en`` and ``test_mode`` are low and
``scan_out`` carries no meaning.

Transmit port
-------------

The pins are sampled at every rising edge of ``sample_clk``. There is no
back-pressure. The stream starts at the first sample with ``tx_valid`` high
after a restart. After that, every sample time is one sample, and a sample
time with ``tx_valid`` low enters zero on all four streams.

Receive ports
-------------

Each port changes only after a rising edge of ``sample_clk``. Once block 0
of a stream has reached the output, ``rx*_valid`` is high in every sample
time until the next restart, and the data is the overlap-add output
``out_k[n]``. All four ports change on the same edge, and the first affected
output of a transmit sample appears ``LATENCY`` = 832 sample times after the
edge that captured it. While ``rx*_valid`` is low the data pins are zero.

Packet port
-----------

The port is an AXI4-Stream slave with 64-bit data. A packet is a header beat
and zero or more payload beats, and ``s_axis_tlast`` marks its last beat.
``s_axis_tready`` is driven from a register.

``s_axis_tready`` is low in two cases:

* From the first ``core_clk`` edge after ``core_rst_n`` falls until the core
  configuration reset has ended. That is the third ``core_clk`` edge after
  the pin rises, or the fourth when the release falls within the setup
  window of the synchroniser. A beat accepted at the edge where the pin falls
  is discarded.
* From the cycle after a commit is accepted until every partition has taken
  it with the first bin of the frame that carries it.

In every other cycle it is high. A beat is accepted in a cycle with
``s_axis_tvalid`` and ``s_axis_tready`` both high.

Packet format
=============

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode: 1 coefficient write, 2 register write, 3 commit, 4 multicast
       coefficient write
   * - 57:56
     - port ``r`` (coefficient write)
   * - 51:48
     - port mask, bit ``r`` for partition ``r`` (multicast coefficient write)
   * - 41:32
     - first word address (coefficient write and multicast coefficient write)
   * - 39:32
     - register address (register write)
   * - 31:0
     - register value (register write)
   * - 3:0
     - swap bits, bit ``r`` for partition ``r`` (commit)

Bits that the table does not list for the packet's opcode are ignored.

Coefficient write
    Payload beat ``j`` (0, 1, ...) is written to word ``first + j`` of the
    inactive coefficient set of partition ``r``. The word layout is given in
    the specification (section Multiply-accumulate). Beats addressed beyond
    word 1,023 are dropped. A header with ``s_axis_tlast`` writes nothing.

Multicast coefficient write
    Payload beat ``j`` is written to word ``first + j`` of the inactive
    coefficient set of every partition whose bit is set in the port mask.
    All of them take the word in the same cycle. In every other respect the
    packet behaves as a coefficient write. Beats addressed beyond word 1,023
    are dropped, a header with ``s_axis_tlast`` writes nothing, and each word
    counts toward the full set of every selected partition as a coefficient
    write's word does. A mask of zero consumes the packet and writes nothing.
    Release 1.3 adds this packet.

Register write
    The value is written to the shadow register at the address. The packet
    is one beat. If ``s_axis_tlast`` is low on the header, the register is
    still written and the following beats up to ``s_axis_tlast`` are
    discarded. A write to an unlisted address has no effect.

Commit
    The packet is one beat. The shadow registers and, where allowed, the
    coefficient sets take effect from the frame that carries the commit
    (specification, section Configuration and commits). Beats after a commit
    header without ``s_axis_tlast`` are discarded. The cycle after the header
    is accepted ``s_axis_tready`` falls.

Any other opcode (0 and 5 to 15) discards the packet up to its
``s_axis_tlast``. Release 1.2 has no multicast coefficient write and
discards a packet with opcode 4 in the same way.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``FWD_SCALE``
     - 8:0
     - 0x00F
     - bit ``s-1`` halves forward stage ``s``
   * - 0x01
     - ``INV_SCALE``
     - 8:0
     - 0x000
     - bit ``s-1`` halves inverse stage ``s``, in all four partitions

Only the listed bits are stored. Both are shadow registers, copied into the
active copies by a commit and never swapped. A core reset sets shadow and
active copies to the reset values.

Partition ports
===============

``fce_rx`` has these ports. All clocks and resets are already synchronised.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``sample_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core configuration reset, active low
   * - ``core_restart_n``
     - in
     - 1
     - ``core_clk``
     - stream restart in the core, active low
   * - ``sample_rst_n``
     - in
     - 1
     - ``sample_clk``
     - sample configuration reset, active low
   * - ``sample_restart_n``
     - in
     - 1
     - ``sample_clk``
     - stream restart in the sample domain, active low
   * - ``spectrum_valid``
     - in
     - 1
     - ``core_clk``
     - a spectrum sample is on ``spectrum_i``, ``spectrum_q``
   * - ``spectrum_first``
     - in
     - 1
     - ``core_clk``
     - the sample is position 0, stream 0 of a frame
   * - ``spectrum_commit``
     - in
     - 1
     - ``core_clk``
     - high with ``spectrum_first`` when the frame carries a commit
   * - ``spectrum_i``, ``spectrum_q``
     - in
     - 23 each
     - ``core_clk``
     - spectrum sample, stream ``t mod 4`` in the ``t``-th cycle of a frame
   * - ``config_valid``
     - in
     - 1
     - ``core_clk``
     - configuration write for this partition
   * - ``config_address``
     - in
     - 11
     - ``core_clk``
     - coefficient word in bits 9:0 when bit 10 is clear, partition
       register in bits 3:0 when it is set
   * - ``config_data``
     - in
     - 64
     - ``core_clk``
     - write data
   * - ``playout_strobe``
     - in
     - 1
     - ``sample_clk``
     - pop one sample in this sample time
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     -
     - bit 0 core chain, bit 1 sample chain
   * - ``rx_valid``
     - out
     - 1
     - ``sample_clk``
     - receive sample valid
   * - ``rx_i``, ``rx_q``
     - out
     - 16 each
     - ``sample_clk``
     - receive sample

All ports but ``rx_valid``, ``rx_i`` and ``rx_q`` are on the west edge.

The partition registers every reset and ``playout_strobe`` at its west edge
before they fan out, and its logic takes each of them one edge later than a
register at the port would. The top drives them one stage ahead to make up for
it (*Caminha-FCE specification*, section Reset distribution).
``config_address`` and ``config_data`` are captured at every ``core_clk`` edge
and used only in the cycle after ``config_valid`` was high, so they need not
hold between writes. Edges below are counted from the change of the top's pin, as the
specification counts them (section Resets), ``E0`` being the ``sample_clk``
edge that captured sample 0 of block 0.

.. list-table::
   :header-rows: 1

   * - Port
     - At the port
     - In the partition
   * - ``core_rst_n``
     - low from the first ``core_clk`` edge after the ``core_rst_n`` pin
       falls, high from the third edge after it rises
     - configuration state cleared at the third edge after the pin falls,
       running again from the second edge after the port rises
   * - ``core_restart_n``
     - low from the second ``core_clk`` edge after either pin falls, high one
       edge after the top's core restart register releases
     - stream path cleared at the fourth edge after the pin falls, but for
       the FIFO's write side, which the sample restart clears
   * - ``sample_rst_n``
     - low from the second ``sample_clk`` edge after the ``sample_rst_n`` pin
       falls, high from the fourth edge after it rises
     - receive pins cleared at the fourth edge
   * - ``sample_restart_n``
     - low from the second ``sample_clk`` edge after either pin falls, high
       from the fourth edge after the later release
     - receive pins and the FIFO's read side cleared at the fourth edge, the
       FIFO's write side at the third ``core_clk`` edge after the partition
       registers the port
   * - ``playout_strobe``
     - high from edge ``E0 + LATENCY - 2``, and until the next restart
     - first pop at edge ``E0 + LATENCY``, the sample on the receive pins
       right after that edge

Partition registers, reached with ``config_address[10]`` set:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Function
   * - 0
     - ``INV_SCALE``
     - shadow inverse scaling, bits 8:0
   * - 1
     - ``SWAP_ARM``
     - bit 0 holds the partition's swap bit from the latest commit

The parser writes ``SWAP_ARM`` of every partition in four consecutive
cycles, one partition a cycle, from the second cycle after it accepts a
commit, long before the commit reaches any frame. At the first bin of a frame
with ``spectrum_commit`` the partition copies ``INV_SCALE``, swaps its sets
if ``SWAP_ARM`` is set and its shadow set is full, and clears ``SWAP_ARM``.

``spectrum_valid`` is high for the 2,048 samples of a frame, which an idle
gap between input frames may split, so a partition counts valid samples and
never cycles. It is low for the results of the pipeline's cleared contents
after a restart.

Where requests meet
===================

Each case below gives the outcome, or says that the order is free. The rules
stated above and in the specification settle most of them. Where an outcome
rests on the RTL alone, the last column names the logic that fixes it, and
the testbench run that exercises it where there is one.

Packets and commits
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Case
     - Outcome
     - Established from
   * - Coefficient write while the same partition reads its active set
     - Always allowed. Writes go to the inactive set, which is never read.
     - ``partition_config`` writes the set ``~active_set`` and reads
       ``active_set``
   * - Two writes to one coefficient word before a commit
     - The later value is stored. Only a write to the word that the
       next-word pointer names advances it.
     - ``partition_config``, the ``next_word`` update
   * - Multicast and a later coefficient write to the same word of one
       partition, or the reverse
     - The later packet's data is stored. The other partitions of the
       multicast's mask keep the multicast's data.
     - The parser issues one configuration write a cycle in the order of
       the beats, with ``config_valid`` set for every partition of the
       packet's ``destination``. Bench run ``multicast``.
   * - Coefficient words written out of order, or part of a set written
       twice
     - Stored, but the set is full only when words 0 to 1,023 were written
       in ascending order since the last swap. A commit then leaves that
       partition's active set in place.
     - the same, and bench run ``commit_rules``
   * - Coefficient word accepted before a commit header, however close
     - The word counts toward that commit, in every partition of the mask
       for a multicast. The configuration bus carries one write a cycle in
       the order of the beats, so the word reaches its partitions before the
       commit's ``SWAP_ARM`` writes, and the swap comes a whole frame later
       at the earliest.
     - In ``packet_parser`` a payload beat drives ``config_valid`` one cycle
       after it is registered, and the ``SWAP_ARM`` writes start two cycles
       after the commit header is registered
   * - A beat with opcode 3 inside a coefficient or multicast packet
     - Written as a coefficient word. A commit is recognised only in a
       header beat.
     - ``commit_accept`` of ``packet_parser`` requires ``expect_header``
   * - First beat after ``s_axis_tready`` rises following a commit
     - Accepted and processed as usual. The partitions swapped at the edge
       at which ``s_axis_tready`` rose, so the first coefficient word of the
       next packet reaches a partition port five cycles after the swap at
       the earliest. It goes to the new inactive set and counts toward the
       next commit. A multicast beat does so in every partition of its mask.
     - ``spectrum_broadcast`` raises ``commit_taken`` at the edge at which
       the partitions register the commit bin. ``packet_parser`` raises
       ``s_axis_tready`` and ``partition_config`` swaps at the next edge. A
       payload beat then passes four registers before the partition port.
       Bench run ``multicast`` holds multicasts behind two commits.
   * - Commit with a swap bit for a partition whose shadow set is not full
     - That partition keeps its active set. The shadow registers still take
       effect.
     - specification, section Configuration and commits
   * - Commit with no swap bit (register-only)
     - The registers take effect, and no partition swaps.
     - the same
   * - Commit with every swap bit after a multicast of a whole set
     - Every partition of the mask swaps. A partition outside the mask swaps
       only if its own set was filled by other packets since its last swap.
     - specification, section Configuration and commits, and bench run
       ``multicast``
   * - Commit, register write or coefficient write while a commit is pending
     - Cannot happen, because ``s_axis_tready`` is low until the partitions
       have taken the commit.
     - Packet port
   * - Register write against a stage that takes its scaling
     - Order free. Stages take the shadow scaling only with the first sample
       of the frame that carries a commit, and no write is accepted from that
       commit until the last stage and every partition have taken it.
     - ``fft_stage`` loads ``active_scale`` only with a committed first
       sample, and ``inverse_transform`` reads the partition's active copy
   * - ``SWAP_ARM`` write against the commit of a frame in a partition
     - Cannot meet. The writes of a commit reach the partitions within ten
       cycles of its acceptance, its frame reaches them more than a frame
       later, and the next commit is accepted only after this one was taken.
     - ``packet_parser`` steps ``swap_select`` after the commit header, and
       ``partition_config`` clears ``SWAP_ARM`` with the commit
   * - Commit near a frame start
     - Let *f* be the ``core_clk`` edge at which the input buffer writes the
       last sample of block ``k``. A commit accepted at edge *f* - 2 or
       earlier is carried by frame ``k`` (unless an earlier frame took it),
       and one accepted later by frame ``k + 1``. Every stage and every
       partition takes it with that one frame. *f* is not seen at the ports.
       There, either frame may take a commit accepted between ``sample_clk``
       edges ``e_k - 1`` and ``e_k + 3`` (specification, section
       Configuration and commits).
     - ``packet_parser`` sets ``commit_held`` at the acceptance edge and
       ``commit_pending`` one edge later. ``input_buffer`` loads
       ``frame_carries_commit`` from ``commit_pending`` at *f*, and
       ``commit_attached`` keeps a second frame from carrying it. Bench run
       ``commit_window``.
   * - Sample reset while a commit is pending
     - The commit stays pending and is attached to the first frame after
       the restart. ``s_axis_tready`` stays low until it is taken.
     - ``input_buffer`` clears ``commit_attached`` on a restart, and bench
       run ``reset_sample``
   * - Core reset while a commit is pending
     - The commit is discarded with the rest of the configuration.
     - specification, section Resets
   * - Core reset in the middle of a multicast
     - As for a coefficient write. The words already written stay in the
       inactive sets but no longer count toward a full set, and the first
       beat accepted after the reset is taken as a header. You send the
       packet again from its header.
     - ``packet_parser`` clears ``expect_header`` and
       ``coefficient_active`` in reset, and bench run ``multicast``
   * - First commit after a core reset swaps only some partitions
     - The others keep zero coefficients, because their coefficient-valid
       flags are still clear.
     - the ``loaded`` flag of ``partition_config``, and bench run
       ``commit_rules``
   * - Gaps in ``tx_valid``
     - Each sample time with ``tx_valid`` low enters zero. Block timing is
       not changed.
     - Transmit port

Resets against transfers
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Event
     - Outcome
   * - Packet
     - ``core_rst_n`` falls
     - ``s_axis_tready`` is low from the first ``core_clk`` edge after the
       pin falls. A beat accepted at that edge is discarded, and so is every
       write that has not yet reached a partition. None of it matters
       afterwards, because the reset clears the registers, the pending commit
       and the next-word pointer of every set. You send each packet again
       from its header, and each coefficient set from word 0.
   * - Packet
     - ``core_rst_n`` rises
     - ``s_axis_tready`` rises at the third ``core_clk`` edge after the pin,
       counted as the specification gives it (section Resets). A beat accepted
       at the next edge is processed in full. The parser takes the
       synchronised reset directly, and the bus and the partitions leave
       reset two edges after it. The beat passes four registers and reaches
       a partition port three edges after it was accepted, when the
       partition already runs.
   * - Packet
     - ``sample_rst_n`` alone
     - No effect on the port. Beats are accepted and written throughout the
       restart. A commit accepted during it, or pending when it began, is
       taken by the first frame after the restart, which needs ``tx_valid``
       high and a whole block, so ``s_axis_tready`` stays low until about two
       block periods after the transmit stream starts again.
   * - Transmit
     - either pin falls
     - Samples captured from the second ``sample_clk`` edge after the pin
       falls are dropped. Earlier samples are cleared with the stream path,
       so nothing of the interrupted stream reaches the receive ports.
   * - Transmit
     - either pin rises
     - After the later release, samples at the first three edges are
       dropped and samples from the fifth edge on are accepted, as the
       specification gives it (section Resets). Block 0 starts at the first
       accepted sample with ``tx_valid`` high.
   * - Receive
     - either pin falls
     - ``rx*_valid`` is low and the data pins zero from the fourth
       ``sample_clk`` edge after the pin falls, in mid-block if need be. At
       the first three edges, each port shows the sample due with
       ``rx*_valid`` high, or ``rx*_valid`` low and zero data, and once low
       it stays low.
   * - Receive
     - either pin rises
     - The ports stay so until block 0 of the restarted stream reaches them,
       ``LATENCY`` sample times after its first sample. No word from before
       the restart is played.
   * - Partition configuration bus
     - partition's core configuration reset
     - A write at the port is dropped. The top's bus is cleared by the same
       reset, so no write follows until the parser accepts a new packet.
   * - Partition spectrum
     - core restart
     - The broadcast's registers and the partition's input register are
       cleared. The partition starts a frame again at the next
       ``spectrum_first``.
   * - Partition ``playout_strobe``
     - sample restart
     - The restart wins over the strobe. Nothing is popped, and the receive
       pins are cleared. After it the partition pops nothing until its FIFO
       has read empty.

Shared memories
---------------

Every memory is single-port unless the table says otherwise. Accesses are
counted in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Memory
     - Requests and outcome
     - Established from
   * - Input buffer (one per stream, top)
     - A sample pair is written once in about sixteen cycles, and the frame
       reads each stream once in eight. When the two meet, the write takes
       the cycle and the read is made in the next, which the four cycles of
       read-ahead cover. Writes are too far apart to meet the delayed read.
       Reads take the half of block ``k`` and writes the other half, so the
       data never meet.
     - ``read_now`` of ``input_buffer`` gives way to ``write_pair``, and
       ``read_delayed`` repeats the read
   * - Forward stages 1 to 3 delays
     - Never in one cycle. Each line reads on even positions, two words
       ahead, and writes the packed pair on odd positions.
     - ``forward_delay_sp``
   * - Forward stage 4 to 6 delays (two-port register files)
     - Stage 4 packs two samples a word and alternates as above. Stages 5 and
       6 read and write in the same cycle on their two ports, the read four
       positions ahead of the write, so the two never address one word.
     - ``forward_delay_regfile``
   * - Coefficient sets A and B (partition)
     - Reads take the active set and writes the inactive one, so they never
       share a macro. The sets change roles only at a swap, at a frame's
       first bin, when no write can be in flight (see Packets and commits).
       The read of the swap cycle already takes the new set.
     - ``read_set`` of ``partition_config`` is ``active_set ^ swap``
   * - Inverse stage 6 delay (partition)
     - For each position, a read in slot 7 and the write of the same word
       in slot 9 (slots count cycles from the position's arrival). The read
       returns the value written 32 positions before. Positions arrive at
       least four cycles apart, so the next read comes after this write.
     - ``inverse_transform``, the slot table at its head and the memory's
       enables
   * - Inverse stages 7 and 8 delay (partition)
     - Busy in four consecutive cycles for each position, in a fixed order:
       read stage 7 (slot 9), read stage 8 (slot 10), write stage 7
       (slot 11), write stage 8 (slot 12). Stage 7 uses words 0 to 63 and
       stage 8 words 128 to 255, so the stages share no word. Each write
       goes to the word that its stage read two cycles earlier, so each read
       returns the value written 64 (stage 7) or 128 (stage 8) positions
       before. The next position's first read comes no earlier than the
       cycle after this position's last write.
     - ``inverse_transform`` picks ``shared_address`` by slot and writes in
       slots 11 and 12. Bench run ``workload``.
   * - Inverse stage 9 delay (partition)
     - A read in slot 11 and the write of the same word in slot 13. The
       read returns the value written 256 positions before.
     - ``inverse_transform``
   * - Overlap memories (two per partition)
     - The transform's requests have priority: the read of the old tail,
       the sum written to the same word two cycles later, and the new tail
       written to the other memory. The FIFO fill reads only in a cycle in
       which its memory is free, and only words whose sum has been written.
     - ``busy`` and ``written_count`` of ``overlap_add`` hold ``fill_go``
   * - Overlap memory, new tail against the fill of the block before
     - No interlock. The order is fixed by timing, with a wide margin (see
       below).
     - derived below, and bench run ``workload``

The memory that holds the sums of block ``k`` takes the tail of frame
``k + 1`` next. That tail leaves the inverse transform only when frame
``k + 2`` pushes it out, because stage 9 lags its input by 262 positions of
four cycles each (about 129 sample times). Counted from the first sample of
block ``k``, the tail reaches word ``n`` after about 4B + 129 + n/2 sample
times, while the fill must send word ``n`` of block ``k`` to the FIFO before
it is played, at 3B + 64 + n. The fill leads by at least B + 65 - n/2, which
is more than 190 sample times for the last word.
