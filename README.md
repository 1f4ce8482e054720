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

![Routed top level, run routed-2 (partitions drawn as their abstracts)](runs/pictures/fce_top_route.png)

Both levels read **SIGNOFF PASS** in run `routed-2`: `make -j2 signoff`
rebuilt the partition and the top from a clean checkout to GDS, with scan
chains and clock trees, and the sign-off command ran in full on each. The
project's own flat timing across the hierarchy still fails, by 17.55 ps of
setup into the partitions' clock-gate enables and 1.37 ps of hold on two
configuration-bus paths, and stands in `signoff/pending` as `flat_timing`.
The run record *Sign-off from a clean checkout (routed-2)* in `runs/` gives
the details, among them that the partition's run was made a second time
after its stale pending rows were removed.

RTL freeze is declared at commit b474bb9. Later RTL changes need a reason
from a report, a review or a failing test. No RTL file has changed since;
the layouts of `routed-2` come from the frozen RTL.

## Targets and results

Figures come from run `routed-2`: `signoff run` on each level's routed
layout (extracted parasitics, propagated clocks, 5% OCV) and the project's
own checks, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | `fce_rx` +46.7 ps; `fce_top` +33.5 ps | `routed-2` sign-off |
| Hold, every corner | >= 0 | `fce_rx` +8.3 ps; `fce_top` +0.045 ps | `routed-2` sign-off |
| Flat timing across the hierarchy | WNS >= 0 | setup -17.55 ps (7 endpoints, slow); hold -1.37 ps (2 endpoints, fast) | `routed-2`, `scripts/flat_timing.py` |
| Receive rate | 122.88 MS/s on every port | 122.88 MS/s, lowest of four | bench `workload` |
| Transmit latency | fixed, equal on all ports, at most 1,024 sample times | 832 on all four ports, equal to the model | bench `workload` |
| Spectrum input to accumulator | at most 7 cycles | 6, asserted on every sample of every port | bench, all runs |
| Coverage | 90% of lines and branches | `fce_rx` 100% and 100%; `fce_top` 100% and 99.4% | `routed-2` sign-off |
| Partition utilization | 53% | 54.3% (378.0 x 61.6 um die) | `routed-2`, `scripts/check_targets.py` |
| Top aspect | about 1.7:1 | 1.706:1 (478.2 x 280.3 um) | `routed-2`, `scripts/check_targets.py` |
| Channels between partitions | at most 12 um | 10.056 um | `routed-2`, `scripts/check_targets.py` |
| SLVT share | at most 35% per level | `fce_rx` 0.17%; `fce_top` 0.33% | `routed-2`, `scripts/check_targets.py` |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 power | as set; sign-off routing, lvs and drc pass at both levels | `routed-2` sign-off |
| Scan | full scan, chains flushed at both levels | 4,062 flops in 2 chains per partition, 6,344 in 2 top chains; all 10 chains flush | `routed-2`, `tests/scan/run_flush.py` |
| Cells | estimate 22,000 per partition and 19,000 at the top | 32,968 per partition and 48,243 at the top after synthesis | `routed-2` synthesis |
| SRAMs | 63, none of the withdrawn macro | 13 per partition and 11 at the top, 63; no reference to `fakeram_256x128` | `routed-2`, `scripts/check_targets.py` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | `fce_rx` 0.395%; `fce_top` 2.19% VDD and 2.13% VSS; 2.58% and 2.48% together | `routed-2` sign-off and `scripts/check_targets.py` |
| Sign-off | SIGNOFF PASS at both levels | `fce_rx` SIGNOFF PASS (27 checks); `fce_top` SIGNOFF PASS (29 checks) | `routed-2` sign-off |

The cell counts at `POINTS` 512 are far above the estimate (about 179,000
against 107,000), and `POINTS` 256 does not come near it either, so 512
stays and the planned size is corrected to the synthesised count. The
largest parts are the forward transform's seven rotators at the top and the
three complex multipliers in each partition.

## Own checks

The sign-off command does not measure these, so the project's scripts do.
Each has been seen to fail on a bad input.

| Check | Command | `routed-2` |
|---|---|---|
| Utilization, channels, aspect, SLVT, IR drop with 1.5 mW per SRAM, withdrawn macro | `make check-targets` | 10 of 10 pass |
| Scan flush of every chain, and a cut chain that must fail | `make scan-flush` | pass at both levels; the cut chain fails alone |
| Flat timing, both netlists with their parasitics, both modes, slow and fast, port budgets as the top's sign-off run wrote them | `make flat-timing` | fails, listed as `flat_timing` in `signoff/pending` |
| Four-state reset run in Icarus | `make xcheck` | pass, no unknown control output from edge 4 to edge 887 |
| Floorplan and scan targets on the placed partition | `make check-floorplan` | pass (CI) |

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
| `scripts/` | the project's own checks (floorplan, placed design, withdrawn macro) |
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
| `make ci` | what `.ci/run` calls: the tests, mutants, the partition through placement with its checks, the early sign-off runs and the floorplan check |
| `make place-fce_rx`, `make place-fce_top` | a level through detailed placement |
| `make size` | cell counts at `POINTS` 256, 512 and 1,024, written to the run record *Cell counts by transform length* |
| `make -j2 signoff` | every level to GDS, the full sign-off run on each (writing their main figures to `runs/signoff.csv`) and the own checks; outside CI, about 4.5 hours in run `routed-2` at twelve threads a stage, with -j2 running the partition's sign-off beside the top's flow |
| `make own-checks` | the own checks on the final layouts and sign-off output |
| `make coverage` | line and branch coverage of both levels (in CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |

`build/` holds every result and may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.
