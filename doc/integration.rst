=======================
Integrating Caminha-FCE
=======================

Caminha-FCE (``fce_top``) is the 4x4 frequency-domain MIMO fading engine of
the channel emulator, hardened on ASAP7 as one rectangular block with its
four receive partitions inside. Your chip places it twice, once for each
link direction. The two instances share no signal, so each can have its own
clocks, resets and packet source, or share them with the other. Four
transmit streams enter on the west edge, channel responses arrive as packets
on the north edge, and four receive streams leave on the east edge, 832
sample times after the samples that they answer.

The behaviour at the ports is specified in *Caminha-FCE interface*, the
function in *Caminha-FCE specification*, and the layout inside the block in
*Caminha-FCE floorplan*. Figures below come from run ``routed-12``, the
run of release 1.4 from a clean checkout to GDS, unless the text names run
``routed-10`` or ``routed-11``, the runs of releases 1.2 and 1.3, or
derives them. Release 1.4 changes only the partition, so its top-level
layout and figures are release 1.3's.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 478.224 x 280.260 um (134,027 um2), 1.706:1
   * - Rows
     - the full width, y 0.540 to 279.720 um, with the block's taps and rails
   * - Signal layers
     - M2 to M7
   * - Power
     - M8 and M9 mesh over the whole die, supply pins on M9
   * - Content
     - 55,985 placed cells and 11 SRAMs at the top, four partitions of
       35,344 placed cells and 13 SRAMs each

The block uses every layer up to M9 over its whole area, so you route
nothing across it and connect only at its pins. Every signal pin sits on the
die boundary. Positions are from the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um) and pitch
   * - west
     - M4
     - ``tx_valid``, ``tx0_i``, ``tx0_q``
     - y 269.340 to 278.748, 0.336
   * - west
     - M4
     - ``tx1_i``, ``tx1_q``
     - y 212.604 to 221.676, 0.336
   * - west
     - M4
     - ``core_clk``, ``sample_clk``, ``core_rst_n``, ``sample_rst_n``,
       ``tx2_i``, ``tx2_q``
     - y 155.628 to 164.556, 0.288, the clocks and resets at the north end
   * - west
     - M4
     - ``tx3_i``, ``tx3_q``
     - y 98.412 to 107.484, 0.336
   * - north
     - M5
     - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tvalid``
     - x 1.020 to 26.364, 0.384
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - x 1.020 to 27.228, 1.248
   * - east
     - M4
     - ``rx0_i``, ``rx0_q``, ``rx0_valid``
     - y 262.332 to 276.156, 0.432
   * - east
     - M4
     - ``rx1_*``
     - y 190.716 to 204.540, 0.432
   * - east
     - M4
     - ``rx2_*``
     - y 119.100 to 132.924, 0.432
   * - east
     - M4
     - ``rx3_*``
     - y 47.484 to 61.308, 0.432

Within each band the bits stand in order, from the north on the west edge,
from the south on the east edge and from the west on the north and south
edges. Each port has a buffer inside the block, within about 30 um of its
pin.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Setup / hold uncertainty timed
   * - ``core_clk``
     - 1.0 GHz, and 100 MHz in scan shift
     - your core clock
     - 30 ps / 8 ps
   * - ``sample_clk``
     - 122.88 MHz within 200 ppm, and 100 MHz in scan shift
     - the clock on which your chip launches the transmit samples and
       captures the receive samples
     - 250 ps / 8 ps

The two clocks are asynchronous, so they need no phase relation, and the
block crosses between them itself. The uncertainties above are what the
block was timed with. If the jitter of your clocks and the skew that you
allow at the clock pins exceed them, the block's slack does not cover the
excess. In run ``routed-11`` that slack was +41.4 ps of setup at the top, and
+9.03 ps of hold at the fast corner, from the packet parser's
``config_data[8]`` to the configuration distribution's register (+9.74 ps
in ``routed-10``, on an input port path; the ECO moved ``config_data[8]``
to the copy of its clock leaf).

Both clock pins are on the west edge near the middle of the die's height. The
block builds its trees behind them, down to the partitions and the clock gates
of the SRAMs. Their mean insertion delay over the top's registers, at each
corner, is given in the specification (section Clock structure). The port
budgets count from that mean arrival at the block's registers, not from the
clock pins, so balance your tree with it.

Resets
======

``core_rst_n`` and ``sample_rst_n`` are asynchronous and active low. The block
synchronises each into both clock domains and sees a low of any width. You
can assert and release them at any time, in either order, with ``test_mode``
low.

To bring an instance up:

1. Run both clocks and hold both resets low.
2. Release both. ``s_axis_tready`` rises at the third ``core_clk`` edge after
   ``core_rst_n`` rises, counted as the specification gives it (section
   Resets).
3. Load each receive port that you use: coefficient words 0 to 1,023 of its
   inactive set, in ascending order, in one or more coefficient-write packets.
   Write ``FWD_SCALE`` and ``INV_SCALE`` if their reset values do not suit.
4. Send one commit with the swap bit of every port that you loaded.
5. Start the transmit stream. Block 0 starts at the first sample with
   ``tx_valid`` high, from the fifth ``sample_clk`` edge after the later
   release on.

A commit is taken by the first frame that starts after it, so it needs the
stream running. ``s_axis_tready`` stays low from the cycle after the commit
until the partitions take it, about two block periods (4.2 µs) after the
stream starts. The receive ports raise ``rx*_valid`` 832 sample times after
block 0's first sample. Blocks that entered before the commit's frame come
out as zero, because a partition multiplies by zero until it swaps in a full
set.

A reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - Affected
     - ``core_rst_n`` alone
     - ``sample_rst_n`` alone
   * - Registers, pending commit, coefficient sets
     - cleared (registers to their reset values, the commit discarded, each
       set counted as empty), and each port multiplies by zero until you
       load and commit again
     - kept, a pending commit included
   * - Packet port
     - ``s_axis_tready`` low from the first ``core_clk`` edge after the pin
       falls, and the packet in progress and every write not yet in a
       partition lost
     - keeps accepting beats, and a pending commit waits for the first
       frame after the restart
   * - Transmit port
     - samples dropped from the second ``sample_clk`` edge after the pin
       falls, and accepted again as after a reset of both
     - the same
   * - Receive ports
     - ``rx*_valid`` low and data zero from the fourth ``sample_clk`` edge
       after the pin falls, until block 0 of the restarted stream arrives
       832 sample times after its first sample
     - the same

Either reset restarts the whole stream, so the latency after it is the same
832 sample times on all four ports. The exact edges are in the specification
(section Resets) and in the interface document (section Where requests
meet).

Packet port
===========

The port is an AXI4-Stream slave with 64-bit data, on ``core_clk``, in the
north-west corner. ``s_axis_tready`` comes from a register, so no path runs
from ``s_axis_tvalid`` to it, and it is high in every cycle except during a
core reset and from the cycle after a commit until the partitions take it.
The packet format, the registers and the commit rules are in the interface
document (sections Packet port, Packet format and Registers).

A beat is accepted in every cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are high, so a full set for one port (a header and 1,024
beats) takes 1,025 cycles, about 1.0 µs, and all four about 4.1 µs. After a
commit, ``s_axis_tready`` stays low until the first frame that starts after
the commit has reached the partitions. That is between one and two block
periods and up to 200 core cycles more, about 2.1 to 4.4 µs, while the stream
runs.

Scan
====

The block has full scan. Each chain holds flip-flops of one clock and needs
no lockup latch, and ends on a flip-flop of its clock's ungated branch near
its ``scan_out`` pin. The chains of one instance are:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Chain
     - Clock
     - Flops, release 1.2 (``routed-10``)
     - Flops, release 1.3 (``routed-11``)
   * - 0
     - top
     - ``core_clk``
     - 6,086
     - 6,088
   * - 1
     - top
     - ``sample_clk``
     - 254
     - 254
   * - 2 + 2r
     - partition ``u_rx<r>``
     - ``core_clk``
     - 4,018
     - 4,018
   * - 3 + 2r
     - partition ``u_rx<r>``
     - ``sample_clk``
     - 49
     - 49

The ECO of release 1.3 adds the packet parser's two new destination
flip-flops to chain 0, next to the parser's other destination flops, and
leaves the other chains as they are.

For shift, hold ``scan_en`` and ``test_mode`` high and run each clock at
100 MHz at most. ``scan_en`` opens every clock gate. ``test_mode`` bypasses
the four reset synchronisers, so the reset pins reach the reset
distribution directly, and you hold them high while you shift unless your
program drives them. The longest chain takes 6,088 shifts in release 1.3
(6,086 in release 1.2), 60.9 µs at 100 MHz.

The kit's scan flop has only an inverted output, so each flop inverts the
data that it passes on. A chain of even length returns the pattern true,
and a chain of odd length returns it inverted. The partition sample chains
hold 49 flops, so they return the pattern inverted, and the other chains
return it true.

Sign-off times shift mode with both clocks at 100 MHz. A capture cycle uses
the functional paths, which the functional mode times at full speed. The one
path that ``test_mode`` adds, from the reset pins through the bypass, is
bounded to 1 ns. The project's flush simulation shifts a pattern through
every chain of a routed netlist, one clock at a time with the other stopped
(``make scan-flush``). It compares each chain's output with the pattern,
inverted for a chain of odd length, and passed on all ten chains of the
ECO netlist in run ``routed-11``, chain 0 with 6,088 flops.

Power
=====

The supply pins are the VDD and VSS straps of the M9 mesh, 1.6 um wide at a
pitch of 6 um for each net, running north to south over the whole die.
Horizontal M8 straps of the same size lie under them and end at the east
and west edges. M7 straps (0.544 um at 5.4 um) join the mesh to the rows
and to the partitions' M6 pins.

Sign-off fed the mesh from bumps on a 25 um lattice, VDD and VSS in a
checkerboard, so each rail has a bump every 50 um along both axes. The
lattice has 19 x 11 bumps of 16 um, centred at x = 14.112 + 25 i and
y = 15.130 + 25 j um, and each pad feeds the M9 straps of its rail under it.
Your chip must put its bumps over the block on that lattice, or the block's
drop must be analysed again with your bump map.

The requirements allow 3% of static drop per rail. Because the drops of the
levels add, the block shares that limit as 0.8% inside a partition and 2.2% at
the top. In run ``routed-11``, at the typical corner (0.70 V) on the
testbench's workload, the top read 1.460% on VDD and the partition 0.395%
(*Caminha-FCE floorplan*, section Top power grid and bumps, gives both rails).
Added, the block uses 1.855% of the 3% on VDD and 1.873% on VSS, and leaves
1.145 and 1.127 points. The drop is counted from the bump points, so whatever
your package and your chip's grid add ahead of them must fit in what is left,
unless you agree another split of the 3% with the block's owners.

One instance draws 245.2 mW on the workload at the typical corner, 44.5 mW
of it in each partition, with every SRAM counted at its Liberty power and the
1.5 mW more that the limits add. Two instances draw about 490 mW. The SRAMs
have typical views only, and the top counts each partition by its abstract,
so the power and the drop are estimates.

Port timing
===========

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. An input budget is the latest time after
the edge at which your data may reach the pin, and an output budget is the
time that your chip may spend from the pin to its capturing register,
setup included. Every minimum is zero, so the block meets hold even when
your path adds no delay.
Inputs are timed as driven by ``BUFx2_ASAP7_75t_R``, and every output as
loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, max
     - Shift mode, max
     - Left inside, functional
   * - ``tx_valid``, ``tx*_i``, ``tx*_q`` (input)
     - ``sample_clk``
     - 3.7 ns
     - 4.0 ns
     - 8.138 - 3.7 - 0.25 = 4.19 ns
   * - ``rx*_valid``, ``rx*_i``, ``rx*_q`` (output)
     - ``sample_clk``
     - 3.3 ns
     - 4.0 ns
     - 4.59 ns
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (input)
     - ``core_clk``
     - 0.5 ns
     - 4.0 ns
     - 0.47 ns
   * - ``s_axis_tready`` (output)
     - ``core_clk``
     - 0.45 ns
     - 4.0 ns
     - 0.52 ns
   * - ``scan_in``, ``scan_out``, even bits
     - ``core_clk``
     - 0.4 ns, hold only
     - 4.0 ns
     -
   * - ``scan_in``, ``scan_out``, odd bits
     - ``sample_clk``
     - 3.256 ns, hold only
     - 4.0 ns
     -

The scan ports' setup is not checked in functional mode, where ``scan_en`` is
low and no register takes ``scan_in``. ``core_rst_n`` and ``sample_rst_n`` are
asynchronous, and their paths into the synchronisers are bounded to 1 ns.
``scan_en`` and ``test_mode`` are held constant in sign-off, so change them
only between shifts. In run ``routed-11`` the registers at the ports lay
within 9.2 ps (``core_clk``) and 32.6 ps (``sample_clk``) of the mean
arrival at the slow corner in functional mode, against sign-off's limits
of 50 ps and 406.9 ps.

Hand-off views
==============

Each level is handed over as a hard block. The top places the receive
partition ``fce_rx`` four times, and the chip places the top ``fce_top`` once
for each link direction. ``make handoff`` writes the views of both into
``build/handoff/``, one folder for each level, from the routed database that
sign-off judged. It reads the output of that sign-off run, so you run
``make signoff`` first. It stops if a layout file has changed since sign-off
read it, and a second run redoes a level only when its database, its sign-off
output or the hand-off scripts have changed.

The corners are the slow, typical and fast corners of sign-off, which it
calls SS, TT and FF after the kit libraries that each reads.
The modes are functional (``func``) and scan shift (``shift``).

.. list-table:: Views of each level (``LEVEL`` is ``fce_rx`` or ``fce_top``)
   :header-rows: 1
   :widths: 10 22 12 30 26

   * - View
     - File
     - Corner or mode
     - How it is made
     - How to read it
   * - GDS
     - ``LEVEL/LEVEL.gds``
     - all
     - The flow's final stream-out of the routed block, merged with the
       kit's cell layouts. The top's contains the partition's layout as the
       cell ``fce_rx``. The kit's memory macros are empty cells, because the
       kit has no layout for them.
     - Read with the kit's layer map. The top cell is named after the level.
   * - LEF abstract
     - ``LEVEL/LEVEL.lef``
     - all
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed block, in
       the slow-corner session of the timing views. Every layer that the
       block uses is blocked over the whole outline. ``VDD`` and ``VSS`` are
       given with their pin shapes.
     - Read after the kit's technology LEF. The outline is 378.000 by
       61.560 um for ``fce_rx`` and 478.224 by 280.260 um for ``fce_top``.
   * - Liberty
     - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one for each corner
     - ``write_timing_model`` on the routed block with its extracted
       parasitics and propagated clocks. One OpenROAD session is used for
       each corner, with that corner's libraries alone. The constraints are
       the flow's final SDC without ``set_driving_cell``, because the model
       would count the clock port's driver into every arc.
     - Read with the kit's libraries of the same corner. The library is
       named ``LEVEL_CORNER`` and its cell ``LEVEL``, in ps and fF. Each
       clock pin carries the block's clock insertion delay
       (``min_clock_tree_path`` and ``max_clock_tree_path``).
   * - Netlist
     - ``LEVEL/LEVEL.v``
     - all
     - The flow's final netlist, flat, without filler, tap and decap cells.
     - The top instantiates ``fce_rx`` four times as a black box, so read the
       partition's netlist or its Liberty view with it. Names that hold a
       ``/`` are escaped identifiers.
   * - SPEF
     - ``LEVEL/LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one for each corner
     - OpenROAD's extraction with the kit's rules, in the flow's final
       stage. It equals the extraction of sign-off line for line, apart from
       the date and the hierarchy divider. The kit has one set of extraction
       rules, so the three names are hard links to one file, as sign-off's
       three corners read one extraction.
     - Read after linking the netlist. For flat timing of the top, read the
       partition's file at each instance (``read_spef -path u_rx0`` and so
       on).
   * - SDC
     - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - each mode at each corner
     - The constraints that sign-off timed at that mode and corner, as its
       run wrote them, written again by OpenSTA in ps and fF. Every value is
       resolved, and nothing is sourced or switched by the environment.
     - Read in a session of its own with the netlist and the SPEF and
       Liberty of the same corner. See the notes below.
   * - Checks
     - ``LEVEL/checks.txt``
     - all
     - The results of the checks below.
     - Every line must read ``pass``.
   * - Manifest
     - ``MANIFEST.txt``, ``SHA256SUMS``
     - all
     - Each view with the stage that wrote it, the stage's stamp and the
       time it ended, the checkout's commit and the sign-off runs.
     - Check the files with ``sha256sum -c SHA256SUMS`` in ``build/handoff``.

Port budgets in the SDC count from the clock pin of the register that
sign-off found nearest the mean clock arrival at that corner, given with
``-reference_pin``. That register differs between corners, so each corner
has an SDC of its own. The SDC names registers inside the level, so it
serves timing of the block alone. At the chip, the Liberty view stands for
the block. The SDC gives no reason for its exceptions, which stand in the
level's own constraints under ``constraints/``.

To time a block as sign-off did, you also need the following:

- Enable recovery, removal and clock-gating checks (in OpenSTA,
  ``sta_recovery_removal_checks_enabled`` and
  ``sta_gated_clock_checks_enabled``).
- Read the kit's sequential libraries with the condition
  ``(ENA) + (!ENA * SE)`` removed from the clock gate's ``CLK`` to ``GCLK``
  arc. The shift mode holds ``scan_en`` at 1, and OpenSTA then passes no
  clock edge through the gate, so the registers behind every clock gate
  would go untimed in that mode.
- Leave ``core_rst_n`` and ``sample_rst_n`` without an input delay. They
  are asynchronous and bounded by ``set_max_delay``, so ``check_setup``
  lists them as inputs without a delay. In the shift mode it also lists
  three endpoints in ``u_reset_control``, which the functional mode times.

Note the following about the Liberty views:

- ``VDD`` and ``VSS`` appear as input pins without arcs.
- The top's view has no setup check on ``scan_in``, because the functional
  constraints leave that check out. The hold check stays. Time the
  chip's shift mode on those pins from the netlist and SPEF.

``make handoff`` checks every view before it writes the manifest, and it
fails if any check fails:

- Every layout file that the level's sign-off run read has the digest
  recorded in its report.
- Each SPEF equals sign-off's extraction of the same corner.
- The LEF has a pin for every port of the netlist and the outline of the
  die. Each Liberty view has the same pins and the supplies, and its
  clock-to-output delays fall from slow to typical to fast at every output.
- Each SDC is read in a fresh OpenSTA session with the netlist, the
  corner's Liberty views and the SPEF. The read gives no warning or error,
  ``check_setup`` finds no unclocked register, loop or stray generated
  clock, and it leaves unconstrained what sign-off's audit of that mode
  found and nothing else. Every loaded net has parasitics. The constraints
  that the session holds, written out again, are those that sign-off
  timed, and the worst setup and hold slack equal sign-off's.

On the routed databases of run ``routed-12`` (release 1.4) every check
passed at both levels (58 at each), and the slack of each mode and corner
equalled sign-off's.

Release 1.3
===========

Release 1.3 adds one packet, the multicast coefficient write (opcode 4). It
writes each payload word into the inactive set of every port in the
header's mask, so you can load several ports with one packet
(*Caminha-FCE interface*, section Packet format). Release 1.2 discards a
packet with opcode 4, and the block has no version register, so a
multicast sent to a release 1.2 part is lost without any sign. Match your
host's configuration software to the release that your chip carries.

Release 1.3 is commit d16a2e4 with run ``routed-11``. ``make handoff``
writes the top's views from the ECO's final database and the partition's
from release 1.2's, and its manifest names the ECO script.

Release 1.3 is the routed top of release 1.2 with this one change, made as
an ECO on its routed database. The partition ``fce_rx`` and its views are
those of release 1.2, unchanged. The top keeps its pins, pin order and
outline, and each cell placed in release 1.2 keeps its place, apart from the
fill cells that the new cells replace and four retired decode gates. Four
further gates of the packet parser are replaced in place by two-input gates.
Eighteen cells are added beside the packet parser. One of them is a copy of
a clock buffer that splits the parser's output-gate clock leaf, which read
59.9 ps of slew in run ``routed-10``; in ``routed-11`` the split leaf reads
9.5 ps and its copy 15.9 ps, and the top's worst clock pin 38.3 ps. The
configuration bus to the partitions carries the same writes as before, so
the partition views and the top-level integration of the partitions do not
change. The scan changes are given in section Scan.

Release 1.4
===========

Release 1.4 repairs the receive ports' first three ``sample_clk`` edges
after a reset pin falls during playout. In release 1.3 a port could show a
wrong word with ``rx*_valid`` high there, because the output FIFO's write
side cleared its pointer and reloaded its entries at the core restart while
the read side still popped. Now each port shows the sample due with
``rx*_valid`` high, or ``rx*_valid`` low and zero data, at each of those
edges, and once low it stays low (*Caminha-FCE interface*, table Resets
against transfers). From the fourth edge nothing changes. If your receiver
discards the first three samples after a reset fall, it still may; if it
keeps every sample with ``rx*_valid`` high, release 1.4 is the one that
makes that safe.

The change lies inside the partition ``fce_rx``. Its pins, pin order and
outline stay as they are, and so does every figure of the interface:
latency 832 sample times, 122.88 MS/s on each port, and six cycles from
spectrum input to accumulator. It is an ECO on release 1.2's routed
partition, which release 1.3 kept: 13 cells are added beside the output
FIFO (a two-flop synchroniser of the read side's restart, its inverters
and the entries' clock-gate enables without the restart term), 8 are
retired, no other cell moves, and every net of the partition is routed
again. Five gates of the inverse transform's front butterfly then take the
LVT cell of the same footprint in place of the RVT one, to win back the
setup slack that the new wires took. The top is release 1.3's routed top,
unchanged: its netlist, DEF and parasitics equal release 1.3's, and only
its GDS takes the new partition's. The partition's new LEF abstract has
the same pins as release 1.2's; its obstructions over the whole block, on
the threshold-voltage layers and M1 to M6, start 6 nm higher, so release
1.2's abstract, which the top was routed with, covers them.

Release 1.4 is commit 8cfcda4 with run ``routed-12`` (run record *Release
1.4 (routed-12)*). ``make handoff`` writes the partition's views from its
ECO's final database and the top's from release 1.3's database finished
again with them, and its manifest names the partition's ECO script and
the top's ECO stage. The partition's timing views changed with its wires:
take the release 1.4 views, not release 1.3's.

Open items
==========

The ECO'd partition and the top with it read SIGNOFF PASS in run
``routed-12`` (release 1.4), and the project's flat timing of the whole
block passes in both modes at the slow and fast corners. These stand open:

* The partition's timing views are optimistic at hold on every output that
  a partition drives. OpenSTA's ``write_timing_model`` gives each clocked
  output the latest arrival, so the top's own run reads those outputs
  later than flat timing by the late-to-early spread of the
  clock-to-output (66 ps on ``scan_out[0]`` in run ``routed-4``). Each
  partition chain now leaves through a hold-delay cell, and in run
  ``routed-12`` flat timing held every output that a partition drives by
  +31.66 ps or more. If you time the block with its views, time those
  outputs (``rx_*``, and ``scan_out[2]`` to ``scan_out[9]`` at the top)
  flat, or take them that much early at hold.
* Hold slack is +7.39 ps in the partition in release 1.4 (+10.38 ps
  before the ECO routed it again), at the fast corner, and +9.03 ps at the
  top, from the packet parser to the configuration distribution, and
  +7.39 ps in flat timing. That is the least
  margin that the block carries at hold: a clock pin skew above what the
  block was timed with comes out of it.
* The ECO's copy of the parser's leaf buffer loads the trunk of the
  parser's output gate: the slew at that trunk's buffer inputs reads
  62.0 ps at the typical corner in ``routed-11`` (35.5 ps in
  ``routed-10``). Those are inputs inside the tree; the registers' clock
  pins below them read 37.9 ps or less, and the top's worst 38.3 ps,
  against the limit of 60 ps.
* The cell counts are far above the estimate of the requirements. Synthesis
  gave 32,663 cells per partition and 48,240 at the top, 178,892 in all
  against about 107,000.
* The SRAMs have one typical timing view, which sign-off derates by 10%.
  Their timing, power and drop figures are estimates on that view.
