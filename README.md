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

![Routed top level, run routed-3 (partitions drawn as their abstracts)](runs/pictures/fce_top_route.png)

The block is not signed off. Run `routed-3` rebuilt both levels from a clean
checkout of commit b97cb5f with one `make -j2 signoff`, and neither level
reads SIGNOFF PASS. The partition fails on clock slew (110.2 ps against
60 ps) and port skew (68.7 ps against 50 ps) in its inverse transform's
clock tree, and on slew at the fast corner (0.334 ns against 0.32 ns). The
top fails hold by 0.76 ps on two scan shift links and on the partition's
verdict. The top's hold ECO (`make eco-fce_top`, run `routed-3-eco`) then
held every path by 8.0 ps and passed every check of its own sign-off run
but the partition's verdict and the record of its figures (the run was
made by hand without `--record`), and flat timing of that layout passes. Run
`routed-2` (commit b02ac38 and later) is the last in which both levels
passed. Each miss stands in `signoff/pending` with its cause,
and the run record *Sign-off from a clean checkout (routed-3)* in `runs/`
gives the details.

RTL freeze is declared at commit b474bb9. One RTL change has been made
since, at commit d77159f, for the reason that flat timing of run `routed-2`
failed setup through an unregistered partition input: each partition now
registers every input that a top register launches at its edge. The
layouts of `routed-3` come from that RTL.

## Targets and results

Figures come from run `routed-3` at commit b97cb5f: `signoff run` on each
level's routed layout (extracted parasitics, propagated clocks, 5% OCV) and
the project's own checks, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | `fce_rx` +2.96 ps; `fce_top` +31.4 ps | `routed-3` sign-off |
| Hold, every corner | >= 0 | `fce_rx` +9.9 ps; `fce_top` -0.76 ps (2 scan links), +15.0 ps on every other path; +8.0 ps after the hold ECO | `routed-3` sign-off; `routed-3-eco` (commit bff491b) sign-off |
| Flat timing across the hierarchy | WNS >= 0 | setup +2.98 ps (slow, inside the partition); hold -0.76 ps at 2 endpoints (fast), the top's two scan links; every partition port passes. After the hold ECO: pass, setup +2.98 ps, hold +8.00 ps | `routed-3` and `routed-3-eco`, `scripts/flat_timing.py` |
| Receive rate | 122.88 MS/s on every port | 122.88 MS/s, lowest of four | `routed-3` sign-off, bench `workload` |
| Transmit latency | fixed, equal on all ports, at most 1,024 sample times | 832 on each of the four ports, equal to the model's figure for each | `routed-3` sign-off, bench `workload` |
| Spectrum input to accumulator | at most 7 cycles | 6 on each of the four ports, equal to the model, on every sample | bench with probes (`tb/fce_probes.sv`), commit 6b7afe5 |
| Coverage | 90% of lines and branches | `fce_rx` 100% and 100%; `fce_top` 100% and 99.4% | `routed-3` sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | `fce_rx` 29 and 16 (30 and 20 with the partition bench of commit 6b7afe5); `fce_top` 27 and 19 (28 and 19 with the probes) | `routed-3` sign-off; CI at commit bc66c2f |
| Partition utilization | 53% | 54.4% (378.0 x 61.6 um die) | `routed-3` sign-off |
| Die area goals | `fce_rx` at most 23,850 um2; `fce_top` at most 136,700 um2 | 23,269.7 um2; 134,027 um2 | `routed-3` sign-off |
| Top aspect | about 1.7:1 | 1.706:1 (478.2 x 280.3 um) | `routed-3`, `scripts/check_targets.py` |
| Channels between partitions | at most 12 um | 10.056 um | `routed-3`, `scripts/check_targets.py` |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 power | as set; routing, lvs and drc pass at both levels | `routed-3` sign-off |
| Scan | full scan, chains flushed at both levels | 10 chains of 22,608 flops flush; a cut chain fails alone | `routed-3`, `tests/scan/run_flush.py` |
| Cells | estimate 22,000 per partition and 19,000 at the top | 32,663 per partition and 48,240 at the top after synthesis | `routed-3` sign-off |
| SRAMs | 63, none of the withdrawn macro | 13 per partition and 11 at the top; no reference to `fakeram_256x128` | `routed-3`, `scripts/check_targets.py` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | `fce_rx` 0.395%; `fce_top` 1.46% VDD and 1.53% VSS | `routed-3` sign-off |
| Sign-off | SIGNOFF PASS at both levels | `fce_rx` SIGNOFF FAIL (clocks, electrical); `fce_top` SIGNOFF FAIL (slack, levels) | `routed-3` sign-off |

The cell counts at `POINTS` 512 are far above the estimate (about 179,000
against 107,000), and `POINTS` 256 does not come near it either, so 512
stays and the planned size is corrected to the synthesised count. The
largest parts are the forward transform's seven rotators at the top and the
three complex multipliers in each partition.

## Own checks

The sign-off command does not measure these, so the project's scripts do.
Each has been seen to fail on a bad input.

| Check | Command | `routed-3` |
|---|---|---|
| Utilization, channels, aspect, SLVT, IR drop with 1.5 mW per SRAM, withdrawn macro | `make check-targets` | 10 of 10 pass; IR drop of both levels added 1.856% VDD and 1.874% VSS (at most 3%) |
| Scan flush of every chain, and a cut chain that must fail | `make scan-flush` | pass at both levels; the cut chain fails alone |
| Flat timing, both netlists with their parasitics, both modes, slow and fast, port budgets as the top's sign-off run wrote them | `make flat-timing` | fails on the top's two scan links, listed as `flat_timing` in `signoff/pending` |
| Four-state reset run in Icarus | `make xcheck` | pass, no unknown control output from edge 4 to edge 887 |
| Hold buffers by path class, with their power | `make hold-buffers` | 8,102 at the top and 3,606 per partition (run record) |
| Floorplan and scan targets on the placed partition | `make check-floorplan` | pass (CI) |

## Closed and open

Closed since `routed-2`: the setup miss of flat timing through the
partitions' restart inputs (every partition input is registered at its
edge), the top's IR drop (1.46% and 1.53%, from 2.19% and 2.13%), the hold
gap between the flow and sign-off on every path that is not a scan link
(+15.0 ps at sign-off, from 0.045 ps), the largest classes of hold buffers
at the top (memory inputs down 44%, scan shift down 71%), every mutant
survivor of the partition and the top's input buffer write enable, the
spectrum-to-accumulator latency measured on every port, and CI at 14
minutes.

Open, each in `signoff/pending` with its cause:

- The partition's clock tree: gated leaf nets on M2 and M3 (clock slew
  110.2 ps) and a clock gate far out on a root-tree leaf (port skew
  68.7 ps).
- The partition's slew at the fast corner, and its setup slack of
  +2.96 ps, under the 5 ps aimed at. A 10% slew margin after global
  routing passed slew and gave +20.9 ps on a second route of the same tree
  (commit bc66c2f), not yet through make.
- Two scan shift links at the top that miss hold by 0.76 ps in the routed
  top. The hold ECO closes them (+8.0 ps), but `make signoff` does not run
  the ECO yet, and its layout is signed off only by hand, in a scratch
  checkout.
- The top's hold buffers rose to 8,102 with the 30 ps margin after global
  routing, where 20 ps would cover the gap.
- `make signoff` ran unaided and reads each level's verdict from its own
  report, but exits 1 while the verdicts fail.

## Hand-off

`make handoff` writes, for each level from its routed database, the GDS, a
LEF abstract, Liberty views at the slow, typical and fast corners, the
Verilog netlist, SPEF for each corner and a standalone SDC for each mode and
corner, with a manifest that names the stage and run of each view. The
views go to `build/handoff/` and are not committed. On run `routed-3` it
passed its own 58 checks at each level, among them that each SDC reads back
as sign-off's constraints and that the views time to sign-off's slack.
*Integrating
Caminha-FCE* tells you how to place the engine and how to read its views.

## Release 1.0

Release 1.0 is not made. It waits for a run in which both levels read
SIGNOFF PASS, from which `make signoff`, `make handoff` and
`signoff run --release` at both levels are run in a clean checkout of the
release commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds simulation models of the kit macros and the clock-gate cell |
| `model/` | the Python reference model, its checks and the test-case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/unit/`, `tests/xcheck/` | unit tests of the forward path and the partition, and the four-state reset check |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | kit set-up, OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks (targets, floorplan, placed design, withdrawn macro, flat timing) and reports (hold buffers, partition port table, IR map, layout pictures, hand-off) |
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
| `make test` | the test command: model checks, unit tests, and `signoff run --only lock,design,bench` on both levels |
| `make ci` | what `.ci/run` calls: the tests, mutants, the partition through placement with its checks, the early sign-off runs and the floorplan check; the tests, coverage, mutants and the top's synthesis run beside the partition's flow, and `.ci/run` took 14 minutes in all (841 s of parts) at commit 99e4bd5 on an otherwise idle machine, and 21.5 minutes at commit bc66c2f with a sign-off run of the top sharing it |
| `make place-fce_rx`, `make place-fce_top` | a level through detailed placement |
| `make size` | cell counts at `POINTS` 256, 512 and 1,024, written to the run record *Cell counts by transform length* |
| `make -j2 signoff` | every level to GDS, the full sign-off run on each (writing their main figures to `runs/signoff.csv`) and the own checks; outside CI, about 3.5 hours in run `routed-3` at twelve threads a stage, with -j2 running the partition's sign-off beside the top's flow; it exits 0 only when both levels read SIGNOFF PASS and every own check passes |
| `make eco-fce_top`, `make signoff-fce_top-eco` | the top's hold ECO on its routed database, and its sign-off on `signoff/fce_top_eco.toml`; `make signoff` does not run them |
| `make own-checks` | the own checks on the final layouts and sign-off output |
| `make coverage` | line and branch coverage of both levels (in CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, after `make signoff` |
| `make hold-buffers` | hold buffers of each level's final database by path class, with their power |

`build/` holds every result and may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.
