=====================
Caminha-FCE floorplan
=====================

Caminha-FCE is laid out as a top level, ``fce_top``, with four copies of the
hardened receive partition ``fce_rx`` stacked along its east edge. Data enters
on the west edge, is buffered and transformed in the top's west strip, is
broadcast east across the partitions' west ends, and leaves each partition on
the east edge. The sizes below follow from the cell counts of the
synthesis, the macro areas and the targets of the requirements (partitions at
53% utilization, the top about 1.7:1, channels of 12 um at most). The scripts
find every macro and port by query, so a new netlist needs no edit to them.

Outlines, positions and pins are given as built in run ``routed-10``. The
figures were read by ``scripts/floorplan_figures.py`` from the routed
databases of run ``routed-10``. Where a figure is derived, the text shows how.

Where the sizes come from
=========================

The sizes are computed in the partition's floorplan make file, which the
top's includes. You change a size by changing one of the settings below,
never a coordinate.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Meaning
   * - ``FCE_RX_CELLS``
     - 32,751
     - standard cells of the partition after synthesis at ``POINTS`` 512
       (run record *Cell counts by transform length*)
   * - ``FCE_TOP_CELLS``
     - 48,448
     - standard cells of the top, partitions and macros left out, from the
       same record
   * - ``FCE_CELL_UM2``
     - 0.142 um2
     - mean area per synthesized cell after global placement, with the
       floorplan's repair and the buffers of the timing-driven placement
   * - ``FCE_RX_FLOPS``, ``FCE_TOP_FLOPS``
     - 4,138 and 7,461
     - flip-flops of the same syntheses
   * - ``FCE_SCAN_UM2``
     - 0.0729 um2
     - growth of each flip-flop when it becomes a scan flop (``SDFHx1`` is
       1.35 um wide against 1.08 um for ``DFFHQNx1``, one 0.27 um row high)
   * - ``FCE_RX_UTILIZATION``
     - 0.53
     - cells, taps and macros over the partition's core
   * - ``FCE_TOP_UTILIZATION``
     - 0.50
     - cells and macros over the top's west strip
   * - ``FCE_TOP_ASPECT``
     - 1.70
     - width over height of the top
   * - ``FCE_TOP_CHANNEL``
     - 10 um
     - gap between stacked partitions, before it is snapped to the grid
   * - ``FCE_TOP_EDGE``
     - 2 um
     - room north and south of the stack
   * - ``FCE_TOP_EAST``
     - 5 um
     - strip of top rows east of the partitions
   * - ``FCE_TOP_COLUMN``, ``FCE_TOP_BROADCAST``
     - 16.72 um, 18 um
     - width of a macro column (``fakeram_256x64``) and of the broadcast's
       rows east of the second column
   * - ``FCE_RX_MARGIN_X``, ``FCE_RX_MARGIN_Y``
     - 1.08 um, 0.54 um
     - partition die beyond its core

The mean cell area was measured on an earlier partition netlist after global
placement (6,190 um2 for 43,613 cells), because the utilization is held on
the placed design. The synthesis report alone gives about 0.12 um2 a cell.

The macro areas come from the kit's LEFs:

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Area
   * - Partition
     - 8 ``fakeram_256x64`` (16.72 x 42), 4 ``fakeram7_256x32`` (8.36 x 42),
       1 ``fakeram_32x46`` (6.08 x 11.2)
     - 7,090.5 um2
   * - Top
     - 7 ``fakeram_256x64``, 1 ``fakeram7_128x64`` (16.72 x 21.6),
       2 ``fakeregfile_64x64`` (8.36 x 28), 1 ``fakeregfile_32x46``
       (6.08 x 16.8)
     - 5,847.1 um2

The partition's core must hold (32,751 x 0.142 + 4,138 x 0.0729 + 7,090.5) /
0.53 = 22,722 um2, and the top's west strip (48,448 x 0.142 + 7,461 x 0.0729
+ 5,847.1) / 0.50 = 26,541 um2. The partition's height is not free, because
four partitions and their channels set the top's height, and the top must
come out 1.7 times as wide as it is high. For a partition core height *h*
the top is 4 (h + 1.08) + 3 x 10 + 2 x 2 um high, and its width is the west
strip (26,541 um2 over that height), the partition (22,722 / h + 2.16 um) and
the east strip. The make file finds *h* = 60.56 um by bisection and rounds
it to 224 rows of 0.27 um.

.. list-table:: Outlines as built (run ``routed-10``)
   :header-rows: 1

   * - Item
     - Size (um)
     - How it follows
   * - Partition core
     - 375.840 x 60.480, at (1.080, 0.540)
     - 224 rows, and 22,722 / 60.48 = 375.70 rounded up to 870 steps of 0.432
   * - Partition die
     - 378.000 x 61.560
     - core and margins
   * - Top die
     - 478.224 x 280.260 (1.706:1)
     - height 4 x 61.56 + 30 + 4 = 280.24 rounded up to 1,038 rows, and
       width 95.040 + 378.000 + 5 = 478.04 rounded up to 1,107 steps of
       0.432
   * - Top core
     - full width, y 0.540 to 279.720
     - two rows off the north and south edges
   * - West strip
     - 95.040 wide
     - 26,541 / 280.26 = 94.70, rounded up to 220 steps of 0.432
   * - Logic channel between the macro columns
     - 43.600 wide
     - west strip less two columns and the broadcast rows
   * - Channels between partitions
     - 10.056
     - partition pitch of 71.616, the first multiple of 0.192 above
       61.56 + 10
   * - East strip
     - 5.184
     - the partitions' x snapped down to the 0.192 grid

The partition's x margin of 1.08 um keeps the first cells clear of the M4
pins at its edges, and the two rows of y margin keep the followpin rails of
the outermost rows inside the die. Widths are rounded to 0.432 um, the least
common multiple of the site (0.054 um) and the M5 pitch (0.048 um), so both
core edges stay on both grids. The top places its partitions on a 0.192 um
grid, where the M4, M5, M6 and M7 tracks of a partition meet those of the
top.

Routed, the partition reaches 53.9% utilization in run ``routed-10``. This is
counted as the target check counts it, as cells, taps and macros over the
core (5,070 + 91 + 7,090 um2 over 22,731 um2), with fill and decap cells left
out. It is inside 53% +/- 2 but above the target, because the cells came to
5,070 um2 against the 4,952 um2 that the settings count (32,751 x 0.142 +
4,138 x 0.0729). The difference is mostly the hold repair after the clock
tree and after global routing, whose 1,673 buffers take 122 um2 (1,974 and
144 um2 in run ``routed-7``, 3,566 and 260 um2 in release 1.1). Counted as
cells and taps over the core less the macros, the same partition is 33.0%
full.

The first estimates of the plan (22,000 cells in a partition and 19,000 at
the top, 0.12 um2 a cell) gave a partition of about 343 x 54 um and a top of
about 430 x 250 um. The block is larger because synthesis gave one and a
half times the estimated cells in the partition and two and a half times at
the top.

Partition
=========

The thirteen macros form one row on the south edge of the core, from west to
east in the order of the data flow. Their pins are all on one long edge, on
M4, so each macro is mirrored (MY) where its pins must face east. The row
stands on the first M4 track above the core edge (y = 0.576 um), so the
macro pins lie on M4 tracks. Above it, 18.4 um of core remain, and about
16 um of rows outside the 2 um keep-out run the full width of the partition.

.. list-table:: Macro row, west to east (x of the lower-left corner, y = 0.576 um, run ``routed-10``)
   :header-rows: 1

   * - x (um)
     - Macro
     - Orientation
     - Pins face
   * - 25.272, 41.992
     - coefficient bank 0, set A and set B
     - R0, MY
     - west region, channel 1
   * - 77.212, 93.932
     - coefficient bank 1, set A and set B
     - R0, MY
     - channel 1, bank-select channel
   * - 131.152, 147.872
     - coefficient bank 2, set A and set B
     - R0, MY
     - bank-select channel, channel 3
   * - 183.092, 199.812
     - coefficient bank 3, set A and set B
     - R0, MY
     - channel 3, inverse region
   * - 300.400
     - inverse stage 6 delay (``fakeram_32x46``)
     - R0
     - inverse region
   * - 306.480
     - inverse stages 7 and 8 delay
     - MY
     - inverse channel
   * - 333.340
     - inverse stage 9 delay
     - R0
     - inverse channel
   * - 341.700
     - overlap memory 0
     - MY
     - overlap channel
   * - 368.560
     - overlap memory 1, flush with the east edge of the core
     - R0
     - overlap channel

.. list-table:: Regions and channels along the row (run ``routed-10``)
   :header-rows: 1

   * - Region
     - x (um)
     - Width (um)
   * - West region
     - 1.080 to 25.272
     - 24.192
   * - Channel 1
     - 58.712 to 77.212
     - 18.5
   * - Bank-select channel
     - 110.652 to 131.152
     - 20.5
   * - Channel 3
     - 164.592 to 183.092
     - 18.5
   * - Inverse region
     - 216.532 to 300.400
     - 83.868
   * - Inverse channel
     - 314.840 to 333.340
     - 18.5
   * - Overlap channel
     - 350.060 to 368.560
     - 18.5

The macros and the five fixed channels take 8 x 16.72 + 4 x 8.36 + 6.08 +
4 x 18.5 + 20.5 = 267.78 um of the 375.84 um core. Of the 108.06 um left,
the west region keeps 24.192 um for the input registers and the pins of the
first pair, and the inverse region takes the rest, because the inverse
transform holds two thirds of the partition's cells.

Set A and set B of one bank stand back to back, so the set select and the
four-way bank select see the same wires from both macros. The bank select
and its capture register sit in the bank-select channel, whose middle
(x = 120.902 um) is 95.6 um from the pin edges of the two outermost macros.
Each channel keeps at least 14 um of rows between two 2 um keep-outs. Rows
shorter than that beside a macro can be left without tap cells, and the hold
repair puts a few delay cells on every memory input there.
The bank-select channel is 2 um wider for the select and its register.

The multiply-accumulate settles in the rows above the first coefficient
pairs, between the spectrum pins and the bank select. The output FIFO and the
receive registers use the overlap channel and the rows above it.

Partition pins
--------------

All signal pins are on M4, the lowest horizontal layer that the top reaches
over its rows. The pins of each edge are spread on whole M4 tracks (0.048 um
from y = 0.012 um), bits in order, south to north. On the west edge, 138 pins
between 1.0 um and 1.0 um below the die's top give 59.56 / 137 = 0.435 um,
rounded down to 9 tracks, so the pitch is 0.432 um. The east edge takes its
33 pins from 3 um above the macro row, with the same pitch.

.. list-table:: Pin bands as built (run ``routed-10``, y of the pin centres)
   :header-rows: 1

   * - Ports, south to north
     - Edge
     - y (um)
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - west
     - 1.020 to 3.180
   * - ``config_address``, ``config_data``, ``config_valid``
     - west
     - 3.612 to 36.012
   * - ``core_clk``, ``core_restart_n``, ``core_rst_n``, ``playout_strobe``,
       ``sample_clk``, ``sample_restart_n``, ``sample_rst_n``
     - west
     - 36.444 to 39.036
   * - ``spectrum_commit``, ``spectrum_first``, ``spectrum_i``,
       ``spectrum_q``, ``spectrum_valid``
     - west
     - 39.468 to 60.204
   * - ``rx_i``, ``rx_q``, ``rx_valid``
     - east
     - 45.564 to 59.388, above the macro row, facing the top's east strip

Partition ports
---------------

Every partition input that a top register launches lands on a register at
the partition's edge before it fans out, so each port path runs from one
register to one register across the boundary. The table gives, for each
port, the budget that the partition's constraints give it, the registers of
the worst setup path through it at the slow corner in any of the four
places, and the worst slack through it when the top is timed flat with the
partition's netlist in all four places and every SPEF, in functional mode
(run ``routed-10``, ``make flat-timing``). A scan port's setup is not timed
in functional mode, and the test controls are held constant there. Every
port passes. Each partition chain leaves through a hold-delay cell ahead of
``scan_out``, because the partition's timing view gives the top only the
latest clock-to-output; in run ``routed-4`` the top's ``scan_out[8]``
missed hold flat by 0.05 ps without it.

.. include:: partition_ports.rst

Partition power grid
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch (one net)
   * - M1, M2
     - followpin rails
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over the whole core
     - 0.12 um
     - 1.44 um
   * - M6
     - straps, the partition's supply pins (14 a net)
     - 0.288 um
     - 4.32 um
   * - M5 (macro grid)
     - straps over each memory, joined to its M4 pins and to M6
     - 0.12 um
     - 2.16 um

pdngen leaves the core grid out of a macro grid's area, so each memory gets
M5 straps of its own. Without them the memories' M4 pins reach no via. The
0.018 um followpin rails between the M5 straps set most of the partition's
drop, so the straps stand 1.44 um apart rather than 2.16 um.

Top
===

The four partitions stand on the east edge, ``u_rx0`` at the north, all R0 so
that they share one abstract and one clock latency. Hard placement blockages
fill the channels between them from their west ends to their east ends,
because no top cell belongs there and open channels drew the forward
transform's overflow along the whole die in the first placement. The rows in
the channels are cut to their parts west and east of the partitions, because
the tap step ignores placement blockages. The channels are left to routing.
The east strip stays open for the receive port buffers.

.. list-table:: Partition stack (lower-left corner, run ``routed-10``)
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
   * - ``u_rx0``
     - 95.040
     - 216.768
   * - ``u_rx1``
     - 95.040
     - 145.152
   * - ``u_rx2``
     - 95.040
     - 73.536
   * - ``u_rx3``
     - 95.040
     - 1.920

The stack is 3 x 71.616 + 61.56 = 276.408 um high and stands centred in the
279.18 um core, snapped down to the 0.192 um grid. That leaves 1.920 um south
of ``u_rx3`` and 1.932 um north of ``u_rx0`` to the die edges. The x of the
stack is the die width less the 5 um strip and the partition, 95.224 um,
snapped down to 95.040 um.

The west strip holds the top's eleven macros in two columns. The input
buffers stand flush with the west edge, each just below the transmit pins of
its stream, with their pins facing east (MY). The forward delays stand in
the second column, stage 1 at the north to stage 6 at the south, with their
pins facing west (R0) across the 43.6 um logic channel, so each butterfly and
twiddle rotator sits between the delay lines that it joins. Gaps of 4 um
between the delay macros let the configuration bus and the spectrum cross the
column in the lower layers. The forward transform's flip-flop stages take the
band south of the columns. The 18 um of rows east of the second column hold
the last registers of the spectrum broadcast and of the configuration bus,
each beside the west end of its partition.

.. list-table:: West strip macros (lower-left corner, run ``routed-10``)
   :header-rows: 1

   * - Column
     - Macros, north to south
     - x (um)
     - y (um)
   * - West, MY
     - input buffers 0 to 3
     - 0
     - 224.304, 167.568, 110.592, 53.376
   * - Second, R0
     - stage 1 (two), stage 2, stage 3, stages 4 and 5, stage 6
     - 60.320
     - 235.680, 189.648, 143.616, 117.984, 85.968, 53.952, 33.120

Each input buffer's top edge stands 3 um below the lowest pin of its stream
(1 um and the 2 um keep-out), snapped down to the M4 tracks. The forward
column starts 2 um below the top of the core and places each macro under the
last, 4 um apart, also on M4 tracks. It ends 32.6 um above the core's south
edge, which leaves that band to the flip-flop stages.

Top pins
--------

.. list-table:: Top pins as built (run ``routed-10``)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um) and pitch
   * - ``tx_valid``, ``tx0_*``
     - west
     - M4
     - y 269.340 to 278.748, 0.336 um
   * - ``tx1_*``
     - west
     - M4
     - y 212.604 to 221.676, 0.336 um
   * - ``core_clk``, ``sample_clk``, ``core_rst_n``, ``sample_rst_n``,
       ``tx2_*``
     - west
     - M4
     - y 155.628 to 164.556, 0.288 um, clocks and resets at the north end
   * - ``tx3_*``
     - west
     - M4
     - y 98.412 to 107.484, 0.336 um
   * - ``s_axis_*``
     - north
     - M5
     - x 1.020 to 26.364, 0.384 um, over the west column beside the packet
       parser
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - south
     - M5
     - x 1.020 to 27.228, 1.248 um, under the west column
   * - ``rx<r>_*``
     - east
     - M4
     - level with the pin of ``u_rx<r>`` that drives it, 45.564 to 59.388 um
       above the partition's lower edge

Each stream takes a 10 um band, from 1.5 um below the die's top for stream 0.
The next band starts 57.1 um lower (the band, 3 um to the buffer, the 42 um
buffer and 2.1 um), so its first pin stands at least 2.1 um below the buffer
above. As built, the first pins of streams 1, 2 and 3 stand 2.628, 4.164 and
3.108 um below it, because each buffer is placed under the lowest pin of its
own stream, and a group does not fill its band.
In run ``routed-1`` the bands stood 1 um higher, and three pins shorted to an
input buffer's M4 supply pins. A group is spread over its band (27 um on the
north and south edges) on whole tracks, at the largest pitch that fits, and
at least two tracks.

Top power grid and bumps
------------------------

The top keeps the partition's M1, M2, M5 and M6 grid in its own rows and adds
M7 straps over the whole die, which cross the partitions' M6 pins, and an
M8/M9 mesh under the bumps. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (one net)
     - Note
   * - M7
     - 0.544 um
     - 5.4 um
     - joined to M6 with a cut pitch of 0.078 um
   * - M8
     - 1.6 um
     - 6 um
     - horizontal
   * - M9
     - 1.6 um
     - 6 um
     - vertical, the top's supply pins, joined to M8 with a cut pitch of
       0.114 um

A partition draws about 44 mW and a register file up to 6 mW, each through a
few nodes of the top-level grid. In run ``routed-2``, with M7 at 10.8 um and
the mesh at 10 um, the worst drop sat at those nodes (2.19% VDD at the stage-6
register file, 2.13% VSS at ``u_rx1``). The present pitches came from an
estimate with the sign-off solver on the instance powers of that run, in which
the drop fell to 1.45% VDD and 1.52% VSS. Run ``routed-3``, built on them,
read 1.46% and 1.53%, with the worst nodes now inside the partitions'
footprints. Signals use under 1% of M7 at the top, so the denser straps cost
no routing. pdngen lays no M9 straps at a
5.4 um pitch and says nothing, so the mesh stays at 6 um.

pdngen packs the V6 cuts 34 nm apart where the rules want 45 nm, and its V8
arrays fail the GDS check, so both joins get an explicit cut pitch, the
partitions' macro grid too. The technology LEF gives M8 and M9 no
resistance, so the power-grid script sets them to the extraction rules'
values (8.4e-3 and 8.9e-3 kohm/um), which the database keeps for the later
steps.

Bumps stand on a 25 um lattice centred on the die, VDD and VSS in a
checkerboard, so each rail has a bump every 50 um along both axes. On the
478.224 x 280.260 um die the lattice has 19 x 11 bumps, centred at
x = 14.112 + 25 i and y = 15.130 + 25 j um. Sign-off takes each 16 um pad as
four source points on every M9 strap of its rail under the pad. The top's
bump script writes them from the top's database into the top's sign-off
configuration. Run it again after any change to the die or the grid:

.. code-block:: sh

   BUMPS_ODB=build/flow/results/asap7/fce_top/base/2_floorplan.odb \
     openroad -no_init -exit flow/fce_top/bumps.tcl

The static drop limit of 3% is shared as 0.8% inside a partition and 2.2% at
the top, because the top's mesh carries the whole die's current and the two
drops add. In run ``routed-10`` sign-off read, on the workload's activity at
the typical corner:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Worst node
   * - ``fce_rx`` (limit 0.8%)
     - 0.395%
     - 0.347%
     - inverse stage 6 memory
   * - ``fce_top`` (limit 2.2%)
     - 1.460%
     - 1.526%
     - ``u_rx3`` (VDD), ``u_rx1`` (VSS)
   * - Both, added
     - 1.855%
     - 1.873%
     -

The sum is the project's target check, with each memory at its Liberty
power and 1.5 mW more. These drops are estimates, because the memories have
typical views only and the top's analysis takes each partition as its
abstract at the power from the partition's run.

Checking the floorplan
======================

The floorplan check reads a placed database and the level's flow settings,
and holds them to the targets above:

.. code-block:: sh

   python3 scripts/check_floorplan.py fce_rx build/flow/results/asap7/fce_rx/base/3_3_place_gp.odb
   python3 scripts/check_floorplan.py fce_top build/flow/results/asap7/fce_top/base/3_3_place_gp.odb

It prints one line per item and ends with ``N passed, N failed``. It exits
non-zero on any failure, and a database, setting or tool that cannot be read
is a failure.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Rule
   * - outline
     - both
     - die and core equal ``DIE_AREA`` and ``CORE_AREA``
   * - routing layers
     - both
     - ``MAX_ROUTING_LAYER`` is M6 (partition) or M7 (top), signal pins lie
       at or below it, the grid ends on M6 (partition) or M9 (top)
   * - macros
     - both
     - the expected masters and counts, fixed, R0 or MY, inside the core,
       apart
   * - macro orientation
     - both
     - every memory's pin edge faces at least 14 um of rows
   * - keep-outs
     - both
     - no row within the 2 um keep-out of a macro
   * - pin sides
     - both
     - every port group on its edge and layer, and each receive pin of the
       top level with its partition
   * - utilization
     - partition
     - 53% within 2 points, cells, taps and macros over the core
   * - macro row
     - partition
     - rectangular outline, all macros on the south edge of the core
   * - coefficient pairs
     - partition
     - four back-to-back pairs, set A R0 and set B MY
   * - top outline (settings)
     - partition
     - the top's settings give 1.7:1 within 0.1 and channels of at most 12 um
   * - aspect, channels, partition stack
     - top
     - 1.7:1 within 0.1, channels over 0 and at most 12 um, partitions R0 in
       one column with 2 to 8 um of east strip
   * - scan chains
     - both
     - every ``scan_out`` traces back through scan flops to its own
       ``scan_in``, with one clock per chain and every flop on a chain, and
       at the top the chains of the partitions reach their ports

The scan item needs stitched chains. On a database from before the stitch,
``--scan-pending`` reports it as not applicable while no chain holds a flop,
and changes nothing once any chain does.

The check failed as it should on a partition database from before global
placement (utilization 50.0%), on a top database placed with older settings
(outline), and on a partition database with one coefficient macro turned
and one receive pin moved to the west edge (five items). Its scan item was
tried on a small netlist with two stitched chains, where it found a chain
that mixed clocks and a flop on no chain. CI runs it on the partition after
global placement. In run ``routed-10`` the project's target check found the
routed partition at 53.9% utilization, channels of 10.056 um and an aspect
of 1.706:1, all within their targets.

Reading the figures
-------------------

The figures of this document are printed from a level's database by
``scripts/floorplan_figures.py``, which reads the database and changes
nothing:

.. code-block:: sh

   python3 scripts/floorplan_figures.py build/flow/results/asap7/fce_rx/base/6_final.odb
   python3 scripts/floorplan_figures.py build/flow/results/asap7/fce_top/base/6_final.odb

It starts itself under OpenROAD's Python and prints one line per figure. It
stops with a non-zero exit on anything that it cannot find, such as a
missing outline, macro or port group. It gives utilization twice, once as
the target check counts it (cells, taps and macros over the core) and once
as cells and taps over the core less the macros, with fill and decap cells
left out of both. It counts hold buffers by the names that the hold repair
gives them (``hold`` and a number).
