#!/usr/bin/env python3
"""Target and scan checks against bad inputs"""

import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
TARGETS = ROOT / "scripts" / "check_targets.py"
FLOORPLAN = ROOT / "scripts" / "check_floorplan.py"

PARTITION_MEMORIES = {"fakeram_256x64": 8, "fakeram7_256x32": 4, "fakeram_32x46": 1}
TOP_MEMORIES = {"fakeram_256x64": 7, "fakeram7_128x64": 1, "fakeregfile_64x64": 2, "fakeregfile_32x46": 1}
ODB_INPUT = "build/flow/results/asap7/{level}/base/6_final.odb"


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def tcl_word(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_signoff(folder, level, odb, drops, memories, partitions=0, partition_mw=0.0, short=None, run=None,
                  top=None):
    """A sign-off folder with the parts that the IR target reads: report.json, power/ and ir/. The run is
    named RUN (the level by default) and times the design TOP (the level by default)."""
    rows = [(f"_{index}_", "INVx1_ASAP7_75t_R", 2e-6) for index in range(20)]
    for master, count in sorted(memories.items()):
        rows += [(f"u_{master}.g_bank[{index}].u_memory/u_macro", master, 3e-4 + 1e-5 * index) for index in range(count)]
    rows += [(f"u_rx{index}", "fce_rx", 0.0) for index in range(partitions)]

    # the solver's figures: Liberty, plus 1.5 mW a memory and the partition's own run
    solved = {}
    for name, cell, watts in rows:
        if cell == "fce_rx":
            solved[name] = partition_mw / 1e3
        elif cell in memories:
            solved[name] = watts + (1.0e-3 if name == short else 1.5e-3)
        else:
            solved[name] = watts
    power_mw = 1e3 * sum(solved.values())

    (folder / "power").mkdir(parents=True)
    (folder / "ir").mkdir()
    table = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    table += [f"{name}\t{cell}\t{watts / 2!r}\t{watts / 4!r}\t{watts / 4!r}\t{watts!r}" for name, cell, watts in rows]
    (folder / "power" / "instances.tsv").write_text("\n".join(table) + "\n")
    for net in drops:
        listing = " ".join(f'"{tcl_word(name)}" "{watts!r}"' for name, watts in solved.items())
        (folder / "ir" / f"{net}.tcl").write_text(f'set ::so::net "{net}"\nset ::so::watts [list {listing}]\n'
                                                   "read_db $::so::odb\n")
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{share:.5g} % (at most 5), 2 mV at _1_ (1, 1)"}
             for net, share in drops.items()]
    report = {"name": run or level, "top": top or level, "verdict": "FAIL", "figures": {"power_mw": power_mw},
              "inputs": {ODB_INPUT.format(level=level): sha256(odb)},
              "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1))
    return power_mw


def failures(output, tool):
    return sorted(set(re.findall(rf"^{tool}: FAIL  (.+?): ", output, re.M)))


class Cases:
    def __init__(self):
        self.failed = []
        self.count = 0

    def expect(self, name, command, failing, tool="check_targets"):
        """Run one check, which must fail exactly the named items, or pass when none is named."""
        self.count += 1
        start = time.time()
        result = subprocess.run([sys.executable, *map(str, command)], cwd=ROOT, capture_output=True, text=True,
                                timeout=300, check=False)
        output = result.stdout + result.stderr
        seen = failures(output, tool)
        ok = seen == sorted(failing) and (result.returncode == 0) == (not failing)
        print(f"targets: {'ok  ' if ok else 'FAIL'} {name} ({time.time() - start:.1f} s): "
              f"{'fails ' + ', '.join(seen) if seen else 'passes'}", flush=True)
        for line in output.splitlines():
            if f"{tool}: FAIL" in line or (not ok and line.strip()):
                print(f"        {line}", flush=True)
        if not ok:
            self.failed.append(name)
            print(f"targets: {name} should {'fail ' + ', '.join(sorted(failing)) if failing else 'pass'}, "
                  f"exit code {result.returncode}", flush=True)


def main():
    cases = Cases()
    with tempfile.TemporaryDirectory(prefix="targets.") as scratch:
        work = Path(scratch)

        # make the small layouts
        layouts = work / "layouts"
        environment = dict(os.environ, FCE_TARGETS_LAYOUTS=str(layouts))
        print("targets: making the small layouts", flush=True)
        made = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", str(HERE / "make_layouts.py")],
                              env=environment, capture_output=True, text=True, timeout=300, check=False)
        if made.returncode != 0 or not (layouts / "scan_enable.odb").is_file():
            print(made.stdout[-2000:] + made.stderr[-2000:])
            print("targets: FAIL, the small layouts were not made")
            sys.exit(1)
        good_partition = layouts / "partition_good.odb"
        good_top = layouts / "top_good.odb"

        # layout targets
        layout_checks = ["--only", "utilization,channels,aspect,slvt", "--partition-odb", good_partition,
                         "--top-odb", good_top]
        cases.expect("layouts at their targets", [TARGETS, *layout_checks], [])
        cases.expect("utilization 30%", [TARGETS, "--only", "utilization", "--partition-odb",
                                         layouts / "partition_sparse.odb"], ["utilization/fce_rx"])
        cases.expect("channels of 14 um", [TARGETS, "--only", "channels", "--top-odb",
                                           layouts / "top_wide_channel.odb"], ["channels/fce_top"])
        cases.expect("square top", [TARGETS, "--only", "aspect", "--top-odb", layouts / "top_square.odb"],
                     ["aspect/fce_top"])
        cases.expect("top long north to south", [TARGETS, "--only", "aspect", "--top-odb", layouts / "top_tall.odb"],
                     ["aspect/fce_top"])
        cases.expect("SLVT 40% and 50%", [TARGETS, "--only", "slvt", "--partition-odb", layouts / "partition_slvt.odb",
                                          "--top-odb", layouts / "top_slvt.odb"], ["slvt/fce_rx", "slvt/fce_top"])
        garbage = work / "garbage.odb"
        garbage.write_bytes(os.urandom(4096))
        cases.expect("unreadable and missing databases", [TARGETS, "--only", "utilization,aspect", "--partition-odb",
                                                          garbage, "--top-odb", work / "missing.odb"],
                     ["utilization/fce_rx", "aspect/fce_top"])

        # IR drop and SRAM power from the sign-off folders
        partition_mw = write_signoff(work / "good" / "fce_rx", "fce_rx", good_partition, {"VDD": 0.4, "VSS": 0.35},
                                     PARTITION_MEMORIES)
        write_signoff(work / "good" / "fce_top", "fce_top", good_top, {"VDD": 2.1, "VSS": 2.2}, TOP_MEMORIES,
                      partitions=4, partition_mw=partition_mw)

        def ir_case(name, doctor, failing):
            folder = work / name
            shutil.copytree(work / "good", folder)
            doctor(folder)
            cases.expect(name, [TARGETS, "--only", "ir", "--partition-odb", good_partition, "--top-odb", good_top,
                                "--partition-signoff", folder / "fce_rx", "--top-signoff", folder / "fce_top"], failing)

        def redo(level, odb, drops, memories, **settings):
            def doctor(folder):
                shutil.rmtree(folder / level)
                write_signoff(folder / level, level, odb, drops, memories, **settings)
            return doctor

        def replace(path, old, new):
            def doctor(folder):
                text = (folder / path).read_text()
                if old not in text:
                    raise RuntimeError(f"{old!r} is not in {path}")
                (folder / path).write_text(text.replace(old, new))
            return doctor

        ir_case("ir_good", lambda folder: None, [])
        ir_case("ir_drops_add_to_3.1%", redo("fce_top", good_top, {"VDD": 2.7, "VSS": 2.2}, TOP_MEMORIES,
                                             partitions=4, partition_mw=partition_mw), ["ir drop/VDD"])
        ir_case("ir_sram_at_1.0_mW", redo("fce_rx", good_partition, {"VDD": 0.4, "VSS": 0.35}, PARTITION_MEMORIES,
                                          short="u_fakeram_256x64.g_bank[3].u_memory/u_macro"), ["ir power/fce_rx"])
        ir_case("ir_sram_missing", redo("fce_top", good_top, {"VDD": 2.1, "VSS": 2.2},
                                        dict(TOP_MEMORIES, fakeregfile_64x64=1), partitions=4,
                                        partition_mw=partition_mw), ["ir power/fce_top"])
        ir_case("ir_partition_under_its_run", redo("fce_top", good_top, {"VDD": 2.1, "VSS": 2.2}, TOP_MEMORIES,
                                                   partitions=4, partition_mw=10.0), ["ir power/fce_top"])
        ir_case("ir_report_of_other_layout", redo("fce_rx", good_top, {"VDD": 0.4, "VSS": 0.35}, PARTITION_MEMORIES),
                ["ir power/fce_rx"])
        ir_case("ir_eco_run_of_the_top", redo("fce_top", good_top, {"VDD": 2.1, "VSS": 2.2}, TOP_MEMORIES,
                                              partitions=4, partition_mw=partition_mw, run="fce_top_eco"), [])
        ir_case("ir_top_run_of_another_design", redo("fce_top", good_top, {"VDD": 2.1, "VSS": 2.2}, TOP_MEMORIES,
                                                     partitions=4, partition_mw=partition_mw, run="fce_top_eco",
                                                     top="fce_rx"),
                ["ir power/fce_top", "ir drop/VDD", "ir drop/VSS"])
        ir_case("ir_solver_script_missing", lambda folder: (folder / "fce_top" / "ir" / "VSS.tcl").unlink(),
                ["ir power/fce_top"])
        ir_case("ir_drop_unparsed", replace("fce_top/report.json", '"2.2 % (at most 5)', '"not analysed'),
                ["ir power/fce_top", "ir drop/VDD", "ir drop/VSS"])
        ir_case("ir_partition_report_missing", lambda folder: (folder / "fce_rx" / "report.json").unlink(),
                ["ir power/fce_rx", "ir power/fce_top", "ir drop/VDD", "ir drop/VSS"])

        # withdrawn macro
        clean = work / "clean.v"
        clean.write_text("module fce_rx (input core_clk);\n  fakeram_256x64 u_bank (.clk(core_clk));\nendmodule\n")
        withdrawn = work / "withdrawn.v"
        withdrawn.write_text("module fce_rx (input core_clk);\n  fakeram_256x128 u_bank (.clk(core_clk));\nendmodule\n")
        cases.expect("no withdrawn macro", [TARGETS, "--only", "withdrawn", "--withdrawn", clean, good_partition], [])
        cases.expect("withdrawn macro in a netlist", [TARGETS, "--only", "withdrawn", "--withdrawn", clean, withdrawn],
                     ["withdrawn"])
        cases.expect("withdrawn macro in a database", [TARGETS, "--only", "withdrawn", "--withdrawn",
                                                       layouts / "partition_withdrawn.odb"], ["withdrawn"])
        cases.expect("withdrawn search of a missing file", [TARGETS, "--only", "withdrawn", "--withdrawn", clean,
                                                            work / "missing.v"], ["withdrawn"])

        # scan chains on a stitched database
        for name, failing in [("good", []), ("unstitched", ["scan chains"]), ("mixed", ["scan chains"]),
                              ("enable", ["scan chains"])]:
            cases.expect(f"scan {name}", [FLOORPLAN, "fce_rx", layouts / f"scan_{name}.odb", "--scan-only"], failing,
                         tool="check_floorplan")
        cases.expect("scan of a missing database", [FLOORPLAN, "fce_rx", work / "missing.odb", "--scan-only"],
                     ["database"], tool="check_floorplan")

    if cases.failed:
        print(f"targets: FAIL, {len(cases.failed)} of {cases.count} cases: {', '.join(cases.failed)}")
        sys.exit(1)
    print(f"targets: PASS, {cases.count} cases")


if __name__ == "__main__":
    main()
