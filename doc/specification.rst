==========================
Caminha-FCE specification
==========================

Caminha-FCE is the 4x4 frequency-domain MIMO fading engine of a channel
emulator. Four transmit streams of 14-bit I/Q enter on ``sample_clk``
(122.88 MHz). The streams are cut into blocks of ``B = POINTS/2`` samples,
and each block is zero-extended to ``POINTS`` points and transformed. The four
spectra are multiplied bin by bin against sixteen channel responses, and four
receive streams are rebuilt by an inverse transform and overlap-add. The core
runs on ``core_clk`` at 1.0 GHz.

``POINTS`` is 512, and the RTL is built for that value alone. Figures below
are given for 512, with the general rule where it differs.

The block has two levels. The top level ``fce_top`` holds the sample capture,
the input buffers, the shared forward transform, the packet parser and the
spectrum broadcast. Four copies of the hardened partition ``fce_rx``
(``u_rx0`` to ``u_rx3``) each build one receive port.

You will find the ports, registers and packet format in *Caminha-FCE
interface*, the layout and the derivation of its sizes in *Caminha-FCE
floorplan*, and what a chip needs to place the block in *Integrating
Caminha-FCE*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - 30 ps / 8 ps
   * - ``sample_clk``
     - 8.138 ns
     - 10 ns
     - 250 ps / 8 ps

The two clocks are asynchronous. The sample clock may lie within 200 ppm of
122.88 MHz. Every ``sample_clk`` cycle is one sample time, so the sample clock
is the time base of the whole block. One block period is 256 sample times or
about 2,083.3 core cycles.

Clock structure
---------------

Both clocks enter the top on its west edge, beside the transmit pins of
stream 2, about halfway up the die. Each level builds a tree for each clock,
with leaf clusters of at most 12 sinks within 20 um. The tree builder's
default clusters gave the partition 104.4 ps of clock slew at the typical
corner in run ``routed-1``, against 60 ps. At the top, the clock pins of the
partitions are sinks of the top-level trees. They stand near the middle of
the partition's west edge, where the partition's trees start.

The builder clusters only the sinks of a clock port's own tree. Each tree
behind a clock gate is a bare H-tree whose last branch buffers drive the
flops directly, and the builder moves those buffers out of the memories'
blockages. In run ``routed-3`` that left leaf buffers of the partition's
delay lines 50 to 70 um from their flops, and 110.2 ps of clock slew. Right
after the tree is built, the partition's flow therefore moves each leaf
buffer of a gated tree that stands more than 10 um from the centre of its
sinks to that centre, and halves each gated leaf net wider than 40 um, and
each leaf net of a port's own tree wider than 100 um, with a copy of the
leaf buffer at the centre of each half. In run ``routed-4`` this moved 22
buffers, added 15, and left the worst clock slew at 43.4 ps.

Each scan chain ends on a flip-flop of its clock's ungated branch, the one
nearest ``scan_out``. That flip-flop is a port register, so its clock
arrives with the other port registers'; in ``routed-3`` the partition's
core chain ended behind a clock gate and was clocked 68.7 ps after their
mean, against a skew limit of 50 ps.

Each memory is clocked through a clock gate of its own, opened by its access
enable, because the memory Liberty of the kit charges 1.345 pJ on each clock
edge. They are sized to ``ICGx3_ASAP7_75t_R``, because the x1 cell cannot
drive the clock pin of a macro within the Liberty slew limit of 0.32 ns at
the slow corner. The other gates are ``ICGx1_ASAP7_75t_R``. All of them sit
behind the clock-gate wrapper, with ``scan_en`` as their test enable.

Right after the tree is built, each memory's gate is moved up its branch, so
that the memory is clocked before the registers that write it and its 50 ps
input hold is met by the clock, not by buffers on each input: up to four
buffers at the top, and in the partition up to two, where the memory's
inputs keep 60 ps of setup slack.

The tree builder puts every clock gate on the tree of the macros (the
memories, and at the top the partitions), beside the register tree, and
balances each gate with a chain of delay buffers of its own. The gated and
the free registers then share at most the buffers next to the port, and the 5%
early and late derates on the whole insertion come back as no reconvergence
credit: in run ``routed-7`` the top's paths between gated and free registers
took 1,712 hold buffers. Then the top's flow hangs each gate on the net of
the register tree whose arrival sets the gate's registers level with the
free ones, within 8 ps at the fast corner and within 60 um
(``flow/clock_gate_taps.tcl``). In run ``routed-10`` this put 30 of the top's
34 gates on the register tree, their registers between 7.4 ps before and 8.6
ps after the free registers' mean, and removed 75 delay buffers for 12
added. The partition's gates stay on the builder's tree: hanging them on its
register tree, which clocks 653 of its 4,075 flip-flops, delayed that tree
by 30 to 100 ps in a trial. Six of the top's memory gates moved to the
register tree came out 11 to 28 ps later than their early arrival in
``routed-10``, since the moved pins load the tree's nets.

The table gives the trees of run ``routed-10`` as sign-off measured them on
each level's routed layout. Latency is the mean over the registers of the
level, and skew is taken over the registers on port paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Latency, slow / typical / fast corner
     - Port register skew, slow corner
   * - ``fce_top``
     - ``core_clk``
     - 738 / 554 / 452 ps
     - 9.2 ps (at most 50)
   * - ``fce_top``
     - ``sample_clk``
     - 458 / 342 / 277 ps
     - 32.6 ps (at most 407)
   * - ``fce_rx``
     - ``core_clk``
     - 439 / 337 / 281 ps
     - 33.6 ps (at most 50; 40.7 ps at the fast corner)
   * - ``fce_rx``
     - ``sample_clk``
     - 328 / 245 / 201 ps
     - 2.8 ps (at most 407)

The worst clock slew at the typical corner is 59.9 ps at the top (6,350
clock pins) and 40.7 ps in the partition (4,075 clock pins), against 60 ps.

Crossings
---------

Every path between the two clocks ends in a two-flop synchroniser or in a
register that a synchronised signal qualifies:

.. list-table::
   :header-rows: 1

   * - Level
     - Crossing
     - Scheme
   * - Top
     - ``core_rst_n`` and ``sample_rst_n`` into both domains
     - asynchronous assertion, release through two flip-flops
   * - Top
     - sample toggle into the core
     - two-flop synchroniser
   * - Top
     - held sample and its block mark
     - stable for a whole sample time, captured on the synchronised toggle
   * - Top
     - sample-domain restart into the core
     - two-flop synchroniser
   * - Partition
     - output FIFO pointers, both directions
     - Gray code, two-flop synchronisers
   * - Partition
     - output FIFO words
     - qualified by the synchronised write pointer
   * - Partition
     - sample restart into the FIFO's write side
     - two-flop synchroniser

The constraints bound each crossing path to one core period and leave out its
hold check. The flip-flops of the synchronisers are left out of the scan
chains.

Data flow
=========

Sample capture
--------------

The transmit pins are registered at every ``sample_clk`` edge. After a stream
restart the sample domain waits for the first cycle with ``tx_valid`` high.
That sample is sample 0 of block 0. From then on every sample time carries one
sample per stream, and a cycle with ``tx_valid`` low enters a zero sample. A
block is ``B`` consecutive sample times.

Each sample (four streams of 14-bit I and Q) is placed in a holding register
in the sample domain and a toggle flop is inverted. The core synchronises the
toggle with two flip-flops and captures the holding register on the change.
The holding register is stable for a whole sample time, about eight core
cycles, so the data is stable when it is captured.

Input buffers and frames
------------------------

Each stream has a 256x64 single-port memory that holds two blocks
(ping-pong), two samples a word. A sample occupies 28 bits (I in the low 14
bits), so a word uses 56 bits and the top 8 bits are written as zero.

When the last sample of block ``k`` has been written, frame ``k`` starts. A
frame is ``4 x POINTS`` = 2,048 core cycles. In frame cycle ``t`` (0 to 2,047)
the buffer delivers stream ``t mod 4``. For ``t < 4B`` it is sample ``t div 4``
of block ``k``, and for the rest of the frame it is zero. Each 14-bit component
``v`` enters the transform as the 16-bit value ``4v`` (the sample is placed in
the top 14 bits). Frame starts are 2,082 to 2,085 core cycles apart, so 34 to
37 idle cycles fall between frames. No function depends on that count.

Forward transform
-----------------

The forward transform is a radix-2 decimation-in-frequency single-path
delay-feedback pipeline of ``log2(POINTS)`` = 9 stages, shared by the four
streams, which are interleaved. Stage ``s`` (1 to 9) has a per-stream span
``L = POINTS / 2^s`` and a delay line of ``4L`` samples. The pipeline advances
only on valid input, so a frame's last results are pushed out by the next
frame. Each stage's registers that advance with valid input run on a clock
gated by valid or restart, so the gap between frames costs no clock power.
The pipeline holds one whole frame. The first bin of frame ``k`` leaves 36
core cycles after the first sample of frame ``k + 1`` enters, and the
broadcast therefore sees every frame without a break.

Per stream, stage ``s`` maps its input sequence ``x`` (``POINTS`` values) to
``y``. For each group ``g`` of ``2L`` values and each ``n`` in ``0 .. L-1``,
with ``a = x[2gL + n]`` and ``b = x[2gL + n + L]``::

    y[2gL + n]     = conv(a + b, f_s, W_s)
    d              = conv(a - b, f_s, W_s)
    y[2gL + n + L] = rot(d, w(2L, n), W_s)

``f_s`` is bit ``s-1`` of the forward scaling register (1 halves the stage),
and ``W_s`` is the stage's output width. The stage delivers ``y`` in order, so
after nine stages stream ``t`` of output position ``p`` carries bin
``bitrev9(p)`` of that stream's transform. Output position ``p`` of stream
``t`` leaves the pipeline in frame cycle ``4p + t``.

.. list-table:: Data widths (I and Q each, two's complement)
   :header-rows: 1

   * - Place
     - Width
   * - Transmit pins
     - 14
   * - Forward stages 1 to 4, input and output
     - 16
   * - Forward stages 5 to 9, output (stage 5 input sign-extended)
     - 23
   * - Spectrum broadcast
     - 23
   * - Channel coefficient
     - 16
   * - Inverse stages 1 to 6, input and output
     - 23
   * - Inverse stages 7 to 9, input and output
     - 16
   * - Overlap tail, receive pins
     - 16

Rounding and saturation
-----------------------

All arithmetic is on integers. ``conv(x, k, W)`` rounds ``x`` right by ``k``
bits, half up, and saturates the result to ``W`` bits::

    conv(x, 0, W) = sat(x, W)
    conv(x, k, W) = sat(floor((x + 2^(k-1)) / 2^k), W)      for k > 0
    sat(x, W)     = min(max(x, -2^(W-1)), 2^(W-1) - 1)

Twiddles are 16-bit constants with 14 fractional bits. For a span ``M`` and
index ``n``::

    w(M, n) = ( R(16384 cos(2 pi n / M)), R(-16384 sin(2 pi n / M)) )

where ``R`` rounds to the nearest integer, ties away from zero. Both
transforms take their twiddles from one table of ``R(16384 cos)`` and
``R(16384 sin)`` at angles ``2 pi m / 1024``. A rotation by
``(wr, wi)`` of ``(dr, di)`` computes both products in full and rounds once::

    rot(d, w, W) = ( conv(dr*wr - di*wi, 14, W), conv(dr*wi + di*wr, 14, W) )

A rotation by 1 (``n = 0``) returns ``d`` unchanged. A rotation by ``-j``
returns ``(di, sat(-dr))``, so a swap and sign change must saturate the
negation of the most negative value. Likewise a halved difference can reach
``2^(W-1)`` and must saturate. Stages 8 and 9 need only those two
cases. Any implementation of the rotators, multipliers or shift-and-add
networks must give exactly these results.

Multiply-accumulate
-------------------

Each partition holds two coefficient sets, A and B, each of ``4 x POINTS`` =
2,048 coefficients of 16-bit I and 16-bit Q with 15 fractional bits. One set
is active. For output position ``p`` the partition of port ``r`` computes::

    Y[p] = conv( sum over t of X_t[p] * H_r,t[p], 15, 23 )

The four complex products and their sum are exact, and the sum is rounded
once. While the partition's coefficients are not valid (see Resets) the
products are zero, so ``Y[p] = 0``.

The coefficients are stored in the transform's bit-reversed order. Word
address ``w`` (0 to 1,023) of a set holds the coefficients of position
``p = w div 2`` for streams ``t = 2(w mod 2)`` in bits 31:0 and
``t = 2(w mod 2) + 1`` in bits 63:32. In each half, I is in the low 16 bits.
Position ``p`` holds the response at bin ``bitrev9(p)``. Bank ``w div 256``
holds the word at address ``w mod 256``.

The spectrum input register of the partition captures the broadcast. The
accumulator includes the product of a spectrum sample exactly
``MAC_LATENCY`` = 6 core cycles after that sample is in the spectrum input
register. The coefficient read is one cycle: macro access, four-way bank
select and wire, registered after the select. The read address is formed
from the spectrum input register in the same cycle. That is what lets the
read, a three-stage complex multiply and the accumulator fit in six cycles.

Inverse transform
-----------------

The inverse transform is a folded radix-2 decimation-in-time delay-feedback
pipeline of nine stages. It takes one value ``Y[p]`` every four cycles, in
position order (bit-reversed bins), and delivers the time samples in natural
order. It advances only on a complete position and restarts its slot phase
with each one.

Per port, stage ``s`` (1 to 9) has span ``L = 2^(s-1)``. For each group ``g``
of ``2L`` values and each ``n`` in ``0 .. L-1``, with ``a = z[2gL + n]`` and
``b = z[2gL + n + L]``::

    c              = rot(b, v(2L, n), W_s)
    z'[2gL + n]     = conv(a + c, i_s, W_s)
    z'[2gL + n + L] = conv(a - c, i_s, W_s)

``v(M, n) = (R(16384 cos(2 pi n / M)), R(16384 sin(2 pi n / M)))`` is the
conjugate twiddle, ``i_s`` is bit ``s-1`` of the inverse scaling register and
``W_s`` is 23 for stages 1 to 6 and 16 for stages 7 to 9. The input of stage 7
is ``conv(z, 5, 16)`` of stage 6's output. Stage 9 delivers the time sample
``u[n]``, ``n = 0 .. POINTS-1``, of the frame in natural order.

With the reset scaling (forward stages 1 to 4 halve, inverse stages none) a
channel of a single tap of ``H = 1 - 2^-15`` returns the transmitted samples
as ``4v`` at the receive pins, within about 20 LSB of rounding.

Overlap-add
-----------

Frame ``k`` of port ``r`` gives ``u_k[0 .. POINTS-1]``. The receive block
``k`` is::

    out_k[n]  = sat(u_k[n] + tail_(k-1)[n], 16)      n = 0 .. B-1
    tail_k[n] = u_k[B + n]

for I and Q alike. The first frame after a stream restart adds zero in place
of ``tail_(k-1)``. Each port has two 256x32 memories. One holds
``tail_(k-1)``, and the sums of block ``k`` are written back into it in place.
The other takes ``tail_k``. The two swap every frame.

Output
------

Each partition fills an eight-entry asynchronous FIFO (Gray-coded pointers,
flip-flops) from its overlap memory, never reading past the last sum written.
The first sample of each block carries a mark. The top derives one
``playout_strobe`` in the sample domain and sends it to all four partitions
through equal register stages, and all four ports pop on the same edge. The
strobe is raised once ``LATENCY - 4`` sample times have been taken after
sample 0 of block 0. The top keeps one copy of it for each partition, and the
partition registers that copy at its west edge. The ports therefore pop at
edge ``E0 + LATENCY``, where ``E0`` is the edge that captured sample 0 of
block 0 (see Latency). The strobe then stays high until the next stream
restart. Each port pops one sample per sample time and registers it at its
pins.

Two cases never arise with the clocks in tolerance, and their outcome is
fixed all the same. A strobe that finds the FIFO empty after playout has
begun gives ``rx_valid`` low and zero data for that sample time. A sample
without the block mark at the head of the FIFO before playout has begun is
discarded. After a restart the sample side pops nothing until it has seen
the FIFO empty, so no word from before the restart is played.

The FIFO's write side clears its pointers while it sees the sample restart
through a two-flop synchroniser, not at the core restart. When a reset pin
falls, the core restart arrives first and the overlap-add stops writing, but
the sample side goes on popping the words already written until its own
restart arrives, so the write side keeps them and its pointer until then.

Latency
=======

The transmit latency is fixed in sample times and equal on all four ports.
If the pin register captures a sample at ``sample_clk`` edge ``E``, its
contribution at tap 0 (``out_k[n]`` for the same ``n``) is on the receive pins
after edge ``E + LATENCY``::

    LATENCY = 3B + 64 = 832 sample times for POINTS = 512

The specification's limit is four block periods (1,024 sample times at 512
points). The count is set by the sample domain alone. The core's path from
the last sample of block ``k`` to the first sum of that block takes a little
over two block periods (two frames of pipeline push-out) plus about 150 core
cycles of registers, so block ``k`` is ready about 3B + 20 sample times after
its first sample entered. The remaining 44 sample times (about 360 core
cycles) are margin for synchroniser and clock uncertainty and for the FIFO's
read-ahead of eight samples.

The latency from the partition's spectrum input register to the accumulator
is ``MAC_LATENCY`` = 6 core cycles (limit 7).

Configuration and commits
=========================

Channel coefficients and register values arrive in packets on the
AXI4-Stream port (format in the interface document). Writes go to a shadow
copy. Coefficient writes of port ``r`` go to the inactive set of partition
``r``. A multicast coefficient write (release 1.3) goes to the inactive set
of every partition in its port mask, in the same cycle. Register writes go to
shadow registers.

A commit carries one swap bit per partition. It is held in the core
configuration until the partitions have taken it, and ``s_axis_tready`` is low
from the cycle after the commit is accepted until then. The commit is attached
to the first frame that starts after it is accepted, and it applies to the
whole processing of that frame:

* Every forward stage takes the shadow forward scaling with the frame's first
  sample.
* Every partition takes the commit with the frame's first bin
  (``spectrum_commit``). It copies its shadow inverse scaling into the active
  register, and every inverse stage uses it from that frame's first value.
* A partition swaps its coefficient sets only if its swap bit is set and its
  shadow set is full. The frame then uses the new set. Otherwise it keeps its
  active set.

Receive block ``k`` adds frame ``k``, processed with the new settings, to the
tail of frame ``k - 1``, processed with the old ones. The partitions take a
commit carried by frame ``k`` between the start of frame ``k + 1`` and 200
core cycles after it, because the first bin of frame ``k`` leaves the
forward pipeline only when frame ``k + 1`` pushes it out.

A shadow set is full when its words 0 to 1,023 have been written in
ascending order, by coefficient writes of either kind, since the last swap or
core reset. Each partition keeps a next-word pointer, cleared at swap and
core reset, that advances only on a write to the word it points to. The set
is full when the pointer reaches 1,024. Out-of-order writes are still stored
but do not advance the pointer. Writes to a set that is already full are
stored, and the set stays full.

Let ``e_k`` be the ``sample_clk`` edge at which the pin register captures the
last sample of block ``k``. Frame ``k`` starts between one and two sample
times after ``e_k``. A commit accepted before edge ``e_k - 1`` is taken by
frame ``k``, unless an earlier frame took it. A commit accepted after edge
``e_k + 3`` is taken by frame ``k + 1`` at the earliest. A commit accepted
between the two may be taken by either frame.

If a stream restart removes the frame that carried a pending commit, the
commit is attached again to the first frame after the restart. Stages that
had already taken the new scaling take the same value again.

Resets
======

``core_rst_n`` and ``sample_rst_n`` are asynchronous, active low, at the pins.
Each pin is captured asynchronously and released through two flip-flops in
each clock domain (so a pulse of any width is seen in both domains), then
distributed through pipeline registers (see Reset distribution). In test mode
the synchronisers are bypassed.

Each domain has two resets:

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted while
     - Clears
   * - Core configuration reset
     - ``core_rst_n`` is low
     - shadow and active registers (to their reset values), the pending
       commit, swap arms, coefficient pointers, coefficient-valid flags and
       set selects, the packet parser
   * - Sample configuration reset
     - ``sample_rst_n`` is low
     - the partitions' sample-domain control state
   * - Stream restart (both domains)
     - either pin is low, and in the core until the sample domain's restart
       has ended
     - input capture, both sides of every crossing, the input buffers, both
       transforms, the multiply-accumulate, overlap-add, the FIFO pointers and
       playout

The core's restart is held until the sample domain's restart register has
been seen low through a synchroniser, so the core never leaves restart before
the sample side has cleared its half of each crossing.

Edges are counted at the pins. A reset pin that changes more than 1 ns from
every rising edge of a clock changes synchronously to it and gives the counts
below. Within 1 ns of an edge, each count may be one edge earlier or later.
The 1 ns follows from the bound of one core period on the paths from the
reset pins and from the clock insertion delay, which is under 1 ns at every
corner (section Clock structure). Every instant lies within 1 ns of a
``core_clk`` edge, so a count of ``core_clk`` edges may always be one edge
off.

Behaviour at the ports:

* While the core is in configuration reset, ``s_axis_tready`` is low.
* During a stream restart, transmit samples are dropped. After the later of
  the two pin releases, samples at the first three ``sample_clk`` edges are
  dropped and samples from the fifth edge on are accepted. At the fourth edge
  a sample is accepted when ``sample_rst_n`` was released synchronously to
  ``sample_clk``, and may be either after a core reset, whose release crosses
  domains. Block 0 then starts at the first accepted sample with
  ``tx_valid`` high.
* From the fourth ``sample_clk`` edge after a reset pin falls, the receive
  pins show ``rx*_valid`` low and zero data. They stay so until block 0 of the
  restarted stream reaches them, ``LATENCY`` sample times after its first
  sample.
* The first frame after a restart adds zero in place of the overlap tail.
* A sample reset keeps the coefficients, the registers and a pending commit.
  A stream restart clears the data path but never the active scaling.
* Coefficient memories are never cleared. A core reset clears each
  partition's coefficient-valid flag, so its products are zero until that
  partition swaps in a full set. Partitions that do not swap stay at zero.

The enable of every clock gate in front of flip-flops with a synchronous
reset includes the resets of its domain, so that the reset reaches them.

Reset distribution
------------------

The synchronised resets start from four sources in the top's reset control
and reach the logic through at most two register stages. Each partition
registers every reset that it receives at its west edge, before the reset
fans out, so that no path from a top register reaches the enable of a clock
gate inside a partition in one cycle. The top sends the resets of the
partitions one stage earlier than its own, so that both levels act on the
same edge.

.. list-table:: Register stages after the synchronised source
   :header-rows: 1

   * - Reset
     - Source in the top's reset control
     - Top's own logic
     - Partition port
     - Partition logic
     - Cleared at (edge after the pin falls)
   * - Core configuration
     - ``core_pin_in_core``
     - two stages, but the packet parser takes the source itself
     - one stage
     - one more stage, at the partition's edge
     - 3rd ``core_clk`` edge at both levels, 1st in the parser
   * - Core restart
     - ``core_restart_register``
     - two stages
     - one stage
     - one more stage
     - 4th ``core_clk`` edge at both levels, but for the partitions' FIFO
       write side
   * - Sample configuration
     - ``sample_config_register``
     - not used
     - one stage
     - one more stage
     - 4th ``sample_clk`` edge
   * - Sample restart
     - ``sample_restart_register``
     - one stage
     - one stage
     - one more stage
     - 3rd ``sample_clk`` edge at the top, 4th in the partitions, and the
       FIFO write side at the 3rd ``core_clk`` edge after the partitions'
       3rd ``sample_clk`` edge

The core configuration source is the synchroniser's output, which falls as
soon as the pin does. The other three sources are registers that fall at the
first edge of their clock. The partition ports therefore carry the core
configuration reset from the first ``core_clk`` edge after the pin falls, and
the restarts and the sample configuration reset from the second edge of
their clock. A partition registers each reset port at the next edge of its
clock, and its logic is cleared at the edge after that.

The releases pass the same stages, so a partition leaves each reset on the
same edge as the top's logic of that domain. The one exception is the sample
restart, which the partitions leave one ``sample_clk`` edge after the top's
sample capture. Nothing depends on that edge, because the partitions' sample
side only plays out, and playout starts ``LATENCY`` sample times after the
capture.

Memories
========

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Shape
     - Kit macro
     - Count
   * - Top
     - Input buffers, one per stream, two blocks, two samples a word
     - 256x64 SP
     - ``fakeram_256x64``
     - 4
   * - Top
     - Forward stage 1 delay (1,024 samples, two a word)
     - 256x64 SP
     - ``fakeram_256x64``
     - 2
   * - Top
     - Forward stage 2 delay (512, two a word)
     - 256x64 SP
     - ``fakeram_256x64``
     - 1
   * - Top
     - Forward stage 3 delay (256, two a word)
     - 128x64 SP
     - ``fakeram7_128x64``
     - 1
   * - Top
     - Forward stage 4 delay (128, two a word)
     - 64x64 2P
     - ``fakeregfile_64x64``
     - 1
   * - Top
     - Forward stage 5 delay (64, one a word, 46 bits used)
     - 64x64 2P
     - ``fakeregfile_64x64``
     - 1
   * - Top
     - Forward stage 6 delay (32)
     - 32x46 2P
     - ``fakeregfile_32x46``
     - 1
   * - Partition
     - Coefficient sets A and B, four banks each
     - 256x64 SP
     - ``fakeram_256x64``
     - 8
   * - Partition
     - Inverse stage 9 delay (256)
     - 256x32 SP
     - ``fakeram7_256x32``
     - 1
   * - Partition
     - Inverse stages 7 and 8 delays (64 and 128, time-shared)
     - 256x32 SP
     - ``fakeram7_256x32``
     - 1
   * - Partition
     - Inverse stage 6 delay (32)
     - 32x46 SP
     - ``fakeram_32x46``
     - 1
   * - Partition
     - Overlap tail and output block, ping-pong
     - 256x32 SP
     - ``fakeram7_256x32``
     - 2

That is 11 memories at the top and 13 in each partition, 63 in all. The
withdrawn ``fakeram_256x128`` is used nowhere. Forward stages 7 to 9 and
inverse stages 1 to 5 use flip-flops.

At the top, a single-port delay line packs two samples a word and alternates
read and write. In the partition, where one sample fills a word, a delay line
makes one read and one write per four-cycle slot, and the macro shared by
inverse stages 7 and 8 is busy in every slot (read 7, read 8, write 7, write
8). Each memory sits behind a wrapper, and its clock is gated as described
in Clock structure. Memory outputs are registered before arithmetic, except
the coefficient read, which is registered after the bank select.

Floorplan
=========

The floorplan follows the data flow. Transmit samples enter on the west edge
of the top, where the input buffers stand, and the forward transform fills the
rest of a west strip of top-level rows. The four partitions stand in one
column along the east edge, ``u_rx0`` at the north, with the last registers of
the broadcast at their west ends. Inside a partition the data flows west to
east over a single row of its thirteen memories along the south edge, and each
receive port leaves on the east edge beside its partition. Packets enter on
the north edge above the packet parser in the north-west corner, and the scan
ports are on the south edge.

Partitions use M1 to M6 for signals and carry their supply pins on M6. The
top routes signals up to M7 and keeps M8 and M9 for a power mesh under the
bumps. *Caminha-FCE floorplan* derives the outlines, margins, channel widths,
pin bands and grid pitches, and gives them as built in run ``routed-2``.
