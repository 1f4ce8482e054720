# Caminha-FCE

Caminha-FCE is the 4x4 frequency-domain MIMO fading engine of a channel
emulator, built on ASAP7 at 1.0 GHz under the memory release that withdraws
the 256x128 macro. Four transmit streams of 14-bit I/Q at 122.88 MS/s are cut
into blocks of 256 samples, transformed together by one shared 512-point
radix-2 pipeline, multiplied bin by bin against sixteen channel responses and
rebuilt into four receive streams by a folded inverse transform and
overlap-add. Channel responses and registers arrive as packets on a 64-bit
AXI4-Stream port. The block has a top level, `fce_top`, and four copies of
the hardened receive partition `fce_rx`, with 63 SRAMs in all.

![Routed top level, run routed-10 (partitions drawn as their abstracts)](runs/pictures/fce_top_route.png)

Release 1.2 (run `routed-10`, commit 1f2b7e4) is the release that releases
1.3 and 1.4 change by ECO: both levels read SIGNOFF PASS there, every own check passes and
`make -j2 signoff` from a clean checkout exited 0. It takes the hold need
at its causes: scan chains along the clock tree, memory clocks ahead of
the registers that write them, minimum port budgets in the partition,
repair margins from measured losses, and at the top the clock gates hung
on the register tree, so that gated and free registers share the tree and
its derates come back as credit. Setup and hold are +5 ps or more at both
levels in every mode and corner and in flat timing, the hold buffers are
1,942 at the top and 1,673 in the partition, under half of release
1.1's at both levels, and power and drop are no higher than release 1.1's.
Release 1.2 was first marked at commit 372d1c3 (run `routed-7`), which
missed the hold buffer aims.

Release 1.4 (run `eco-2`, commit 10fedb0) is the signed-off release. It repairs the
output FIFO's reset crossing in the partition: when a reset pin fell during
playout, the FIFO's write side cleared its Gray pointer and reloaded every
entry at the core restart while the read side still popped, so the receive
pins showed wrong words with `rx*_valid` high at the first three
`sample_clk` edges. The write side now clears only while it sees the read
side's restart through a two-flop synchroniser (`eco/restart_rtl.patch`),
and the bench checks every port at those three edges against the model
(`eco/restart_model.patch`, `eco/restart_bench.patch`, test
`reset_playout`); release 1.3's RTL fails those checks. The change is an
ECO on release 1.2's routed partition, which release 1.3 kept:
`eco/restart.tcl` adds 13 cells and retires 8, moves no other cell and
routes every net of the partition again, and `eco/restart_timing.tcl`
swaps five gates of the inverse transform's front butterfly to LVT, which
the new wires needed. The top is release 1.3's routed top, unchanged, with
the ECO'd partition's views and GDS. The partition
(`signoff/fce_rx_eco.toml`) and the top (`signoff/fce_top_eco2.toml`) read
SIGNOFF PASS and every own check passes on the new netlists. These runs
were made stage by stage in one working checkout, with the commands that
`make signoff` runs, on release 1.2's databases rebuilt and checked against
`routed-10`'s hashes; `make -j2 signoff` has not yet run the whole release
1.4 chain from a clean checkout. The run record *ECO 2 on the routed
partition (eco-2)* gives the trials, the runs and their figures.

Release 1.3 (run `routed-11`, commit d16a2e4) was the signed-off release
before release 1.4. It adds a multicast coefficient write (opcode 4), which
loads one channel response into several receive ports with one packet,
made as an ECO on release 1.2's routed top (`eco/`): the RTL, model and
bench changes are patches that `make` applies to copies under `build/eco/`,
and `eco/multicast.tcl` edits the release 1.2 database that `make`
rebuilds, which equals `routed-10`'s byte for byte. In `routed-11`, one
`make -j2 signoff` from a clean checkout rebuilt release 1.2, applied and
routed the ECO with no DRC violation, and exited 0 with SIGNOFF PASS on the
partition and on the ECO'd top and every own check passing on the ECO
netlist. The ECO added 18 cells, removed 4, resized 4 in place and moved
none; it split the packet parser's output-gate clock leaf, which read
59.9 ps of slew in release 1.2, so the top's worst clock pin now reads
38.3 ps.

RTL freeze is declared at commit b474bb9. One RTL change has been made
since, at commit d77159f, for the reason that flat timing of run `routed-2`
failed setup through an unregistered partition input: each partition now
registers every input that a top register launches at its edge. The
layouts of `routed-3` to `routed-10` come from that RTL.

## Targets and results

Figures come from release 1.4's runs (`eco-2`, trial 5, and the sign-off
runs on its databases): `signoff run` on the ECO'd partition's routed layout
(`signoff/fce_rx_eco.toml`) and on release 1.3's top with it
(`signoff/fce_top_eco2.toml`), with extracted parasitics, propagated clocks
and 5% OCV, and the project's own checks, unless the row says otherwise.
The top's layout, netlist and parasitics equal release 1.3's, so its own
figures equal those of `routed-11`. Earlier runs' figures are in their run
records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | `fce_rx` +20.87 ps (+20.6 ps in `routed-11`); `fce_top` +41.4 ps | `eco-2` sign-off |
| Hold, every corner | >= 0 | `fce_rx` +7.39 ps (fast; +10.38 ps before the partition was routed again); `fce_top` +9.03 ps (fast, from the packet parser's `config_data[8]`, which release 1.3's ECO moved to the copy of its clock leaf) | `eco-2` sign-off |
| Flat timing across the hierarchy | WNS >= 0 | pass in both modes at the slow and fast corners: setup +20.87 ps (slow), hold +7.39 ps (fast); outputs of the partitions +56.23 ps (slow) and +31.66 ps (fast) of hold | `eco-2`, `scripts/flat_timing.py fce_top_eco2` |
| Receive rate | 122.88 MS/s on every port | 122.88 MS/s, lowest of four | `eco-2` sign-off, bench `workload` |
| Transmit latency | fixed, equal on all ports, at most 1,024 sample times | 832 on each of the four ports, equal to the model's figure for each | `eco-2` sign-off, bench `workload` |
| Spectrum input to accumulator | at most 7 cycles | 6 on each of the four ports, equal to the model, on every sample | bench with probes (`tb/fce_probes.sv`), commit 6b7afe5; 6 cycles in the `eco-2` sign-off benches of both levels |
| Coverage | 90% of lines and branches | `fce_rx` 100% and 100%; `fce_top` 100% and 99.4%, on release 1.4's RTL | `eco-2` sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | `fce_rx_eco` 30 of 30 and 20 of 20 with the partition bench; `fce_top_eco2` 28 of 30 and 19 of 20, on release 1.4's RTL; the `--release` runs, without the project's own benches, were not made for release 1.4 (release 1.3: `fce_rx` 29 and 16, `fce_top_eco` 27 and 19) | `eco-2` sign-off; `routed-11` release runs |
| Partition utilization | 53% | 53.9% (378.0 x 61.6 um die) | `eco-2` sign-off |
| Die area goals | `fce_rx` at most 23,850 um2; `fce_top` at most 136,700 um2 | 23,269.7 um2; 134,027 um2 | `eco-2` sign-off |
| Top aspect | about 1.7:1 | 1.706:1 (478.2 x 280.3 um) | `routed-10`, `scripts/check_targets.py` |
| Channels between partitions | at most 12 um | 10.056 um | `routed-10`, `scripts/check_targets.py` |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 power | as set; routing, lvs and drc pass at both levels | `eco-2` sign-off |
| Scan | full scan, chains flushed at both levels | 10 chains of 22,610 flops flush on release 1.4's netlists (chain 0: 6,088); a cut chain fails alone | `eco-2`, `tests/scan/run_flush.py` |
| Cells | estimate 22,000 per partition and 19,000 at the top | 32,663 per partition and 48,240 at the top after synthesis (release 1.2); 34,289 and 50,836 placed after routing, release 1.4's five more partition cells and release 1.3's 14 more top cells included | `eco-2` sign-off |
| SRAMs | 63, none of the withdrawn macro | 13 per partition and 11 at the top; no reference to `fakeram_256x128` | `routed-10`, `scripts/check_targets.py` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | `fce_rx` 0.395% VDD and 0.347% VSS; `fce_top` 1.460% VDD and 1.526% VSS; 1.855% and 1.873% added | `eco-2` sign-off, `scripts/check_targets.py` |
| Clock tree | slew at most 60 ps, port skew at most 50 ps (core clock) | `fce_rx` 40.8 ps and 37.2 ps; `fce_top` 38.3 ps and 9.2 ps | `eco-2` sign-off |
| Power on the workload | none set | `fce_top` 244.22 mW (244.17 mW in `routed-11`), each partition 44.52 mW | `eco-2` sign-off |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS on the ECO'd partition and on the top with it; the `--release` runs and one `make -j2 signoff` from a clean checkout were not made for release 1.4 | `eco-2` sign-off |
| Hold buffers, aimed at half of release 1.1's, and at the top no more than release 1.2's 1,942 plus what the ECOs need | `fce_top` at most 4,083; `fce_rx` at most 1,783 | 1,942 (0.33 mW) and 1,673 (0.44 mW), neither ECO needing any | `eco-2`, `make hold-buffers` |

The cell count at `POINTS` 512 is far above the estimate (178,892 against
107,000 in the record *Cell counts by transform length*), so the planned
size is corrected to the synthesised count. The RTL is built for 512 points
alone, so the record's counts at 256 and 1,024 come from the same RTL with
the constant changed and stand for no design of those lengths. The largest
parts are the forward transform's seven rotators at the top and the three
complex multipliers in each partition.

## Own checks

The sign-off command does not measure these, so the project's scripts do.
Each has been seen to fail on a bad input. In release 1.4 they read the
ECO'd partition's and the top's release 1.4 netlists, databases and
sign-off runs, and the four-state run release 1.4's RTL.

| Check | Command | `eco-2` |
|---|---|---|
| Utilization, channels, aspect, SLVT, IR drop with 1.5 mW per SRAM, withdrawn macro | `make check-targets` | 10 of 10 pass; IR drop of both levels added 1.855% VDD and 1.873% VSS (at most 3%) |
| Scan flush of every chain, and a cut chain that must fail | `make scan-flush` | pass at both levels, ten chains of the top's netlist with the ECO'd partitions; the cut chain fails alone |
| Flat timing, both netlists with their parasitics, both modes, slow and fast, port budgets as the top's sign-off run wrote them | `make flat-timing` | pass in both modes at the slow and fast corners; worst hold +7.39 ps (fast), worst setup +20.87 ps (slow) |
| Four-state reset run in Icarus, on the patched RTL | `make xcheck` | pass, no unknown control output from edge 4 to edge 887 |
| Hold buffers by path class, with their power | `make hold-buffers` | 1,942 at the top (0.33 mW) and 1,673 per partition (0.44 mW) (run record) |
| Floorplan and scan targets on the placed partition | `make check-floorplan` | pass (CI) |
| Release 1.2's layouts rebuilt byte for byte (DEF and netlist of both levels against `routed-10`'s hashes), the base of both ECOs | `make check-base` | pass (the top's base from a `make` rebuild in a second checkout of commit e7801a0); fails on a DEF with one cell moved by one site |

## Closed and open

Closed in release 1.4 (`eco-2`): the receive pins at the first three
`sample_clk` edges after a reset pin falls during playout, which showed
wrong words with `rx*_valid` high in every earlier release, and the two
bench checks that release 1.4 adds, which are now seen to fail on mutants
(run record *ECO 2 on the routed partition (eco-2)*, section Bench checks
seen to fail).

Closed in release 1.3 (`routed-11`): the multicast coefficient write, as
an ECO on release 1.2's routed top that `make signoff` builds and signs off
from a clean checkout, and the top's clock slew, which read 59.9 ps against
60 ps on one leaf of the packet parser and reads 38.3 ps since the ECO
split that leaf (run record *Release 1.3 (routed-11)*).

Closed since release 1.2 was first marked at `routed-7`: the hold buffer
aims at both levels. At the top the clock gates now hang on the register
tree (`flow/clock_gate_taps.tcl`), and the paths between gated and free
registers took 138 hold buffers in place of 1,712; in the partition
twelve of the thirteen memory gates are clocked two buffers early, in place
of six, and the memory inputs took 327 in place of 657. On the way, run
`routed-8` held one partition scan link across two clock branches by
+0.06 ps, and such links are now repaired to 20 ps on their own; run
`routed-9` failed the top on one clock gate enable's slew, and the top now
repairs slew to 25% under the limit, as the partition does. The run records
*Clock gates on the register tree (routed-8)*, *Top slew at one clock gate
enable (routed-9)* and *Release 1.2 (routed-10)* give them. Before that,
*Hold recovery and release 1.2 (routed-6)* and *Release 1.2 (routed-7)*
give the causes of each class of hold buffer and the earlier changes.

Open:

- Release 1.4 has not yet been built whole by `make -j2 signoff` from a
  clean checkout, and `make handoff` has not run on it.
- Routing the whole partition again took its worst hold slack from
  +10.38 ps to +7.39 ps at the fast corner. The flow's own timing session
  on the routed partition did not see the setup paths that sign-off read
  0.19 ps short, for a cause not found, so the ECO's timing step names its
  cells from sign-off's paths.
- Release 1.2's and 1.3's benches hold the reset pins low from time zero,
  so a gate simulation from the all-ones state sees the resets take hold
  one edge late; release 1.4's bench starts them high.
- The flow keeps out of the scan chains only the synchronisers' first
  stages, against the specification's section Crossings.
- The ECO's copy of the parser's leaf buffer loads the trunk of the
  parser's output gate, whose slew at its buffer inputs rose from 35.5 to
  62.0 ps at the typical corner. The registers' clock pins below read
  37.9 ps or less; a smaller copy was not tried.
- The multicast test's core reset falls in a gap between beats, so a reset
  with a multicast word still in the parser's registers is not tested.
- The partition's gated clock branches are as the tree builder leaves them.
  Its register tree clocks about a sixth of its flip-flops, and hanging its
  gates there delayed that tree by 30 to 100 ps in a trial; its gated
  classes hold 399 hold buffers.
- At the top, six memory gates hung on the register tree came out 11 to
  28 ps later than their early arrival, because the moved pins load the
  tree's nets after the step has timed them.
- The partition's `scan_in[0]`, whose minimum budget is zero, keeps
  21.2 ps of margin against what the top of `routed-10` launches
  into it (not measured again on the ECO'd top, whose scan ports and
  their paths the ECO leaves as they are). Flat timing holds every path
  by +7.39 ps or more in `eco-2`.
- The partitions' timing views are optimistic at hold on every output
  that a partition drives: OpenSTA's `write_timing_model` gives each
  clocked output the latest arrival. Flat timing is the check of record
  for those outputs.
- The cell counts, far above the estimate of the requirements.

## Hand-off

`make handoff` writes, for each level from its routed database, the GDS, a
LEF abstract, Liberty views at the slow, typical and fast corners, the
Verilog netlist, SPEF for each corner and a standalone SDC for each mode and
corner, with a manifest that names the stage and run of each view. The
views go to `build/handoff/` and are not committed. For release 1.4 the
partition's views come from its ECO's final database and the top's from
release 1.3's database finished again with them, and the manifest names the
partition's ECO script; this has not yet run. On release 1.3's run
`routed-11` it passed its own 58 checks at each level, among them that each SDC reads back
as sign-off's constraints and that the views time to sign-off's slack.
*Integrating Caminha-FCE* tells you how to place the engine and how to read
its views, and what is known to be open.

## Releases

Release 1.4 is commit 10fedb0 with run `eco-2`, the current signed-off
release (run record *ECO 2 on the routed partition (eco-2)*). The ECO'd partition and release 1.3's top with it read SIGNOFF
PASS, and the own checks pass on the new netlists: the targets, the scan
flush of every chain, flat timing in both modes at the slow and fast
corners, the four-state reset run and release 1.2's base hashes. `make
hold-buffers` counted 1,673 hold buffers in the partition and 1,942 at the
top, as in release 1.3. These runs were made stage by stage in one
checkout, not by one `make -j2 signoff` from a clean one; `make handoff`
and `signoff run --release` have not run on release 1.4.

Release 1.3 is commit d16a2e4 with run `routed-11`, the signed-off release
before release 1.4. In the clean checkout of that commit, `make -j2 signoff` rebuilt
release 1.2's databases (equal to `routed-10`'s by hash), applied the ECO
of the multicast coefficient write, and exited 0 with SIGNOFF PASS on the
partition and on the ECO'd top and every own check passing on the ECO
netlist. `make hold-buffers` counted 1,942 hold buffers at the top and
1,673 in the partition, `make handoff` wrote every view of both from the
ECO's database for the top and release 1.2's for the partition and passed
its 58 checks at each, and `signoff run --release` read SIGNOFF PASS on
the partition and on the ECO'd top. The run record *Release 1.3 (routed-11)* gives the runs and their
closing lines, and *ECO 1 on release 1.2's routed top (eco-1)* the ECO's
trials.

Release 1.2 is commit 1f2b7e4 with run `routed-10`, the signed-off
release before release 1.3. In the clean checkout of that commit that built both levels,
`make -j2 signoff` exited 0 with SIGNOFF PASS at both levels and every own
check passing, `make handoff` wrote every view of both and passed its
58 checks at each, `make hold-buffers` counted 1,942 hold
buffers at the top and 1,673 in the partition, and `signoff run --release`
read SIGNOFF PASS at both levels. It meets every aim of the release. The
run record *Release 1.2 (routed-10)* gives the runs and their closing
lines.

Release 1.2 was first marked at commit 372d1c3 with run `routed-7`, where
both levels read SIGNOFF PASS and every check and aim held but the hold
buffers (4,264 at the top and 1,974 in the partition, against 4,083 and
1,783); the run record *Release 1.2 (routed-7)* gives it.

Release 1.1 was commit 6a0319d with run `routed-5`. Both levels read
SIGNOFF PASS there and `make -j2 signoff` exited 0, but hold at the top
stayed 1.68 ps under the 5 ps aimed at; the run record *Sign-off from a
clean checkout (routed-5)* gives it.

Release 1.0 was commit 46b7b45 with run `routed-4`. Both levels read
SIGNOFF PASS there, but flat timing failed by 0.05 ps of hold at
`scan_out[8]`, so `make signoff` did not exit 0; the run record
*Sign-off from a clean checkout (routed-4)* gives it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, design review |
| `eco/` | release 1.3's ECO (the multicast write) and release 1.4's (the output FIFO's reset crossing): the RTL, model and bench patches, the ECO scripts (release 1.4's in two steps, the change and route, then the threshold-voltage swaps) and the report of the first, and release 1.2's layout hashes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds simulation models of the kit macros and the clock-gate cell |
| `model/` | the Python reference model, its checks and the test-case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/unit/`, `tests/xcheck/` | unit tests of the forward path and the partition, and the four-state reset check |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | kit set-up, OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks (targets, floorplan, placed design, withdrawn macro, flat timing) and reports (hold buffers and their causes, hold loss to extraction, partition port budgets and table, floorplan figures, IR map, layout pictures, hand-off) |
| `runs/` | run table, run records and pictures |

## Running

You need the tools of this machine's image: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the sign-off command `signoff`, which is the
project's sign-off. The flow runs on a run-time copy of the ASAP7 platform
under `build/kit/` from which `make kit` removes the withdrawn
`fakeram_256x128` and changes nothing else.

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, unit tests, and `signoff run --only lock,design,bench` on both levels and, on the patched sources of release 1.4, on both of its configurations (`make bench-eco`) |
| `make eco-sources`, `make eco2-sources` | copy the RTL, bench, model and cases to `build/eco/` (release 1.3's three patches) or `build/eco2/` (release 1.4's six), apply the patches of `eco/` and write the cases again with the patched generator, checking that release 1.2's come out unchanged |
| `make ci` | what `.ci/run` calls: the tests, mutants, the partition through placement with its checks, the early sign-off runs and the floorplan check; the tests, coverage, mutants and the top's synthesis run beside the partition's flow, and `.ci/run` took 14 minutes in all (841 s of parts) at commit 99e4bd5 on an otherwise idle machine, 21.5 minutes at commit bc66c2f with a sign-off run of the top sharing it, 15 minutes (655 s of parts) at commit eb5aeaa on an idle machine, 649 s of parts at commit fa71302 on an idle machine, 738 s of parts (12.4 minutes in all) at commit 08ee11c with a three-minute timing analysis sharing the machine, 537 s of parts at commit c7ae2b2 on an idle machine, 1,319 s of parts (22 minutes) on the records of release 1.2 (`routed-10`) with its hand-off and two release sign-off runs sharing the machine, 810 s of parts (13.6 minutes in all) at commit d16a2e4 with a release build at twelve threads sharing the machine, and 1,634 s of parts (28.4 minutes in all) at commit 7acd6b1 on an otherwise idle machine |
| `make place-fce_rx`, `make place-fce_top` | a level through detailed placement |
| `make eco-fce_rx`, `make eco-timing-fce_rx` | release 1.4's layout ECO on the rebuilt partition, in flow variant `eco`: `eco/restart.tcl` makes the change and routes the whole partition again (52 minutes at twelve threads in run `eco-2`), and `eco/restart_timing.tcl` swaps five gates to LVT (run record *ECO 2 on the routed partition (eco-2)*) |
| `make size` | cell counts at `POINTS` 256, 512 and 1,024, written to the run record *Cell counts by transform length* |
| `make -j2 signoff` | every level to GDS, the full sign-off run on each (writing their main figures to `runs/signoff.csv`) and the own checks; in run `routed-5`, from a clean checkout at twelve threads a stage with -j2 running the partition's sign-off beside the top's flow, it took 2 hours 24 minutes (1 hour 44 minutes to the routed top) and exited 0, in run `routed-6` 2 hours 16 minutes, exiting 2 on the top's sign-off, in run `routed-7` 2 hours 14 minutes (1 hour 36 minutes to the routed top), exiting 0, and in run `routed-10` 2 hours 11 minutes (1 hour 37 minutes to the routed top), exiting 0; it exits 0 only when both levels read SIGNOFF PASS and every own check passes; since release 1.3's ECO stage joined it, it signs off the partition and the ECO'd top (`signoff/fce_top_eco.toml`), and in run `routed-11` it took 2 hours 43 minutes and exited 0; since release 1.4 it builds the ECO'd partition and release 1.3's top with it, and signs off `signoff/fce_rx_eco.toml` and `signoff/fce_top_eco2.toml`, a chain that has run stage by stage (run `eco-2`) but not yet whole from a clean checkout |
| `make own-checks` | the own checks on the final layouts and sign-off output |
| `make coverage` | line and branch coverage of both levels (in CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, after `make signoff`; release 1.4's partition views come from its ECO's database, and the top's from release 1.3's database finished again with them (not yet run for release 1.4) |
| `make hold-buffers` | hold buffers of each level's final database by path class, with their power |
| `make hold-need` | each class of hold buffer by the cause of its endpoints' need: the hold slack without the buffers, the skew and reconvergence credit, the library hold and the port budget behind it |
| `make hold-gap` | each level's hold slack lost from the global-route estimate to the final parasitics, the measure behind the flow's hold margins |
| `make port-budgets` | flat timing of the routed levels at the fast corner: each partition port's earliest arrival or latest hold requirement, the measure behind the partition's minimum budgets |

`build/` holds every result and may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.
