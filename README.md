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

Release 1.4 is the signed-off release: commit 8cfcda4, run `routed-12`.
In a clean checkout of that commit, `make -j2 signoff` rebuilt both levels
to GDS with the ECOs of releases 1.3 and 1.4 and exited 0, with SIGNOFF
PASS at both levels and every own check passing. `make handoff` wrote and
checked the views of both levels, and `signoff run --release` read SIGNOFF
PASS at both. The run record *Release 1.4 (routed-12)* gives the runs.

The layouts are release 1.2's, which `make` rebuilds byte for byte, with
two ECOs on them. Release 1.2 takes the hold need at its causes: scan
chains along the clock tree, memory clocks ahead of the registers that
write them, minimum port budgets in the partition, repair margins from
measured losses, and at the top the clock gates hung on the register tree,
so that gated and free registers share the tree and its derates come back
as credit. Release 1.3 adds the multicast coefficient write (opcode 4) as an
ECO on the routed top (`eco/multicast.tcl`). It splits the packet parser's
output-gate clock leaf on the way, which brings the top's worst clock pin
to 38.3 ps of slew.

Release 1.4 repairs the output FIFO's reset crossing in the partition. When
a reset pin fell during playout, the FIFO's write side cleared its Gray
pointer and reloaded every entry at the core restart while the read side
still popped, so the receive pins showed wrong words with `rx*_valid` high
at the first three `sample_clk` edges. The write side now clears only while
it sees the read side's restart through a two-flop synchroniser
(`eco/restart_rtl.patch`), and the bench checks every port at those three
edges against the model (`eco/restart_model.patch`,
`eco/restart_bench.patch`, test `reset_playout`); release 1.3's RTL fails
those checks. `eco/restart.tcl` adds 13 cells to the routed partition,
retires 8, moves no other cell and routes every net of the partition again,
and `eco/restart_timing.tcl` then swaps five gates of the inverse
transform's front butterfly to LVT for the setup slack that the new wires
took. The top is release 1.3's routed top, unchanged, with the ECO'd
partition's views and GDS. The ECO's trials are in the run record *ECO 2
on the routed partition (eco-2)*.

RTL freeze is declared at commit b474bb9. One RTL change has been made
since, at commit d77159f, for the reason that flat timing of run `routed-2`
failed setup through an unregistered partition input: each partition now
registers every input that a top register launches at its edge. Every
layout since `routed-3` comes from that RTL, with the ECO patches of
releases 1.3 and 1.4 on it.

## Targets and results

Figures come from run `routed-12`: `signoff run` on the ECO'd partition's
routed layout (`signoff/fce_rx_eco.toml`) and on release 1.3's top with it
(`signoff/fce_top_eco2.toml`), with extracted parasitics, propagated clocks
and 5% OCV, and the project's own checks, unless the row says otherwise.
The top's layout, netlist and parasitics are release 1.3's. Earlier runs'
figures are in their run records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | `fce_rx` +20.87 ps; `fce_top` +41.4 ps | `routed-12` sign-off |
| Hold, every corner | >= 0 | `fce_rx` +7.39 ps (fast); `fce_top` +9.03 ps (fast, from the packet parser's `config_data[8]`, which release 1.3's ECO moved to the copy of its clock leaf) | `routed-12` sign-off |
| Flat timing across the hierarchy | WNS >= 0 | pass in both modes at the slow and fast corners: setup +20.87 ps (slow), hold +7.39 ps (fast); outputs of the partitions +56.23 ps (slow) and +31.66 ps (fast) of hold | `routed-12`, `make flat-timing` |
| Receive rate | 122.88 MS/s on every port | 122.88 MS/s, lowest of four | `routed-12` sign-off, bench `workload` |
| Transmit latency | fixed, equal on all ports, at most 1,024 sample times | 832 on each of the four ports, equal to the model's figure for each | `routed-12` sign-off, bench `workload` |
| Spectrum input to accumulator | at most 7 cycles | 6 on each of the four ports, equal to the model, on every sample | bench with probes (`tb/fce_probes.sv`), commit 6b7afe5; 6 cycles in the `routed-12` sign-off benches of both levels |
| Coverage | 90% of lines and branches | `fce_rx` 100% and 100%; `fce_top` 100% and 99.4%, on release 1.4's RTL | `routed-12` sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | `fce_rx_eco` 30 of 30 and 20 of 20 with the partition bench, 29 and 16 without it; `fce_top_eco2` 28 of 30 and 19 of 20, 27 and 19 without the project's own benches; on release 1.4's RTL | `routed-12` sign-off and `--release` runs |
| Partition utilization | 53% | 53.9% (378.0 x 61.6 um die) | `routed-12` sign-off |
| Die area goals | `fce_rx` at most 23,850 um2; `fce_top` at most 136,700 um2 | 23,269.7 um2; 134,027 um2 | `routed-12` sign-off |
| Top aspect | about 1.7:1 | 1.706:1 (478.2 x 280.3 um) | `routed-10`, `scripts/check_targets.py` |
| Channels between partitions | at most 12 um | 10.056 um | `routed-10`, `scripts/check_targets.py` |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 power | as set; routing, lvs and drc pass at both levels | `routed-12` sign-off |
| Scan | full scan, chains flushed at both levels | 10 chains of 22,610 flops flush on release 1.4's netlists (chain 0: 6,088); a cut chain fails alone | `routed-12`, `make scan-flush` |
| Cells | estimate 22,000 per partition and 19,000 at the top | 32,663 per partition and 48,240 at the top after synthesis (release 1.2); 34,289 and 50,836 placed after routing, release 1.4's five more partition cells and release 1.3's 14 more top cells included | `routed-12` sign-off |
| SRAMs | 63, none of the withdrawn macro | 13 per partition and 11 at the top; no reference to `fakeram_256x128` | `routed-10`, `scripts/check_targets.py` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | `fce_rx` 0.395% VDD and 0.347% VSS; `fce_top` 1.460% VDD and 1.526% VSS; 1.855% and 1.873% added | `routed-12` sign-off, `make check-targets` |
| Clock tree | slew at most 60 ps, port skew at most 50 ps (core clock) | `fce_rx` 40.8 ps and 37.2 ps; `fce_top` 38.3 ps and 9.2 ps | `routed-12` sign-off |
| Power on the workload | none set | `fce_top` 244.22 mW, each partition 44.52 mW | `routed-12` sign-off |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS on the ECO'd partition and on the top with it, in `make -j2 signoff` from a clean checkout and in the `--release` runs | `routed-12` |
| Hold buffers, aimed at half of release 1.1's, and at the top no more than release 1.2's 1,942 plus what the ECOs need | `fce_top` at most 4,083; `fce_rx` at most 1,783 | 1,942 (0.33 mW) and 1,673 (0.44 mW), neither ECO needing any | `routed-12`, `make hold-buffers` |

The cell count at `POINTS` 512 is far above the estimate (178,892 against
107,000 in the record *Cell counts by transform length*), so the planned
size is corrected to the synthesised count. The RTL is built for 512 points
alone, so the record's counts at 256 and 1,024 come from the same RTL with
the constant changed and stand for no design of those lengths. The largest
parts are the forward transform's seven rotators at the top and the three
complex multipliers in each partition.

## Own checks

The sign-off command does not measure these, so the project's scripts do.
Each has been seen to fail on a bad input. They read the release's
netlists, databases and sign-off runs, and the four-state run takes
release 1.4's RTL.

| Check | Command | `routed-12` |
|---|---|---|
| Utilization, channels, aspect, SLVT, IR drop with 1.5 mW per SRAM, withdrawn macro | `make check-targets` | 10 of 10 pass; IR drop of both levels added 1.855% VDD and 1.873% VSS (at most 3%) |
| Scan flush of every chain, and a cut chain that must fail | `make scan-flush` | pass at both levels, ten chains of the top's netlist with the ECO'd partitions; the cut chain fails alone |
| Flat timing, both netlists with their parasitics, both modes, slow and fast, port budgets as the top's sign-off run wrote them | `make flat-timing` | pass in both modes at the slow and fast corners; worst hold +7.39 ps (fast), worst setup +20.87 ps (slow) |
| Four-state reset run in Icarus, on the patched RTL | `make xcheck` | pass, no unknown control output from edge 4 to edge 887 |
| Hold buffers by path class, with their power | `make hold-buffers` | 1,942 at the top (0.33 mW) and 1,673 per partition (0.44 mW) |
| Floorplan and scan targets on the placed partition | `make check-floorplan` | pass (CI) |
| Release 1.2's layouts rebuilt byte for byte (DEF and netlist of both levels against `routed-10`'s hashes), the base of both ECOs | `make check-base` | pass; fails on a DEF with one cell moved by one site |

## Closed and open

Closed in release 1.4 (`routed-12`): the receive pins at the first three
`sample_clk` edges after a reset pin falls during playout, which showed
wrong words with `rx*_valid` high in every earlier release (run record
*ECO 2 on the routed partition (eco-2)*).

Closed in release 1.3 (`routed-11`): the multicast coefficient write, and
the top's clock slew, which read 59.9 ps against 60 ps on one leaf of the
packet parser and reads 38.3 ps since the ECO split that leaf (run record
*Release 1.3 (routed-11)*).

Closed in release 1.2 (`routed-10`): the hold buffer aims at both levels,
which its first mark (`routed-7`) missed (run record *Release 1.2
(routed-10)*).

Open:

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
  by +7.39 ps or more in `routed-12`.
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
release 1.3's database finished again with them, and the manifest names
the partition's ECO script and the top's ECO stage. In run `routed-12` it
passed its own 58 checks at each level, among them that each SDC reads back
as sign-off's constraints and that the views time to sign-off's slack.
*Integrating Caminha-FCE* tells you how to place the engine and how to read
its views, and what is known to be open.

## Releases

Each release is one commit and the run of `make -j2 signoff` from a clean
checkout of it. Its run record gives the closing lines of every step.

| Release | Commit | Run | Change | Result |
|---|---|---|---|---|
| 1.4 | 8cfcda4 | `routed-12` | output FIFO reset crossing, an ECO on release 1.2's partition | signed off: SIGNOFF PASS at both levels, every own check, `make handoff` and the `--release` runs pass |
| 1.3 | d16a2e4 | `routed-11` | multicast coefficient write, an ECO on release 1.2's top | signed off, as 1.4 |
| 1.2 | 1f2b7e4 | `routed-10` | hold need taken at its causes | signed off, as 1.4; first marked at commit 372d1c3 (`routed-7`), which missed the hold buffer aims |
| 1.1 | 6a0319d | `routed-5` | flat timing of the partitions' scan outputs | SIGNOFF PASS at both levels and `make -j2 signoff` exited 0; hold at the top 1.68 ps under the 5 ps aimed at |
| 1.0 | 46b7b45 | `routed-4` | first release | SIGNOFF PASS at both levels; flat timing failed by 0.05 ps of hold at `scan_out[8]`, so `make signoff` did not exit 0 |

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
| `make ci` | what `.ci/run` calls: the tests, mutants, the partition through placement with its checks, the early sign-off runs and the floorplan check; the tests, coverage, mutants and the top's synthesis run beside the partition's flow. `.ci/run` took 28.4 minutes (1,634 s of parts) at commit 7acd6b1 on an otherwise idle machine |
| `make place-fce_rx`, `make place-fce_top` | a level through detailed placement |
| `make eco-fce_rx`, `make eco-timing-fce_rx` | release 1.4's layout ECO on the rebuilt partition, in flow variant `eco`: `eco/restart.tcl` makes the change and routes the whole partition again, and `eco/restart_timing.tcl` swaps five gates to LVT (run record *ECO 2 on the routed partition (eco-2)*) |
| `make size` | cell counts at `POINTS` 256, 512 and 1,024, written to the run record *Cell counts by transform length* |
| `make -j2 signoff` | every level to GDS, both ECOs included, the full sign-off run of the ECO'd partition (`signoff/fce_rx_eco.toml`) and of the top with it (`signoff/fce_top_eco2.toml`), writing their main figures to `runs/signoff.csv`, and the own checks; it exits 0 only when both levels read SIGNOFF PASS and every own check passes. From a clean checkout at twelve threads a stage it took 6 hours 23 minutes (22,990 s) in run `routed-12` |
| `make own-checks` | the own checks on the final layouts and sign-off output |
| `make coverage` | line and branch coverage of both levels (in CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, after `make signoff`; the partition's views come from its ECO's database, and the top's from release 1.3's database finished again with them |
| `make hold-buffers` | hold buffers of each level's final database by path class, with their power |
| `make hold-need` | each class of hold buffer by the cause of its endpoints' need: the hold slack without the buffers, the skew and reconvergence credit, the library hold and the port budget behind it |
| `make hold-gap` | each level's hold slack lost from the global-route estimate to the final parasitics, the measure behind the flow's hold margins |
| `make port-budgets` | flat timing of the routed levels at the fast corner: each partition port's earliest arrival or latest hold requirement, the measure behind the partition's minimum budgets |

`build/` holds every result and may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.
