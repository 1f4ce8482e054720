#!/usr/bin/env python3
"""Chip targets on the final layouts"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import (ASPECT_TARGET, ASPECT_TOLERANCE, CHANNEL_MAX, MACROS,  # noqa: E402
                             UTILIZATION_TARGET, UTILIZATION_TOLERANCE)

# targets from the requirements
SLVT_MAX = 0.35
SLVT_SUFFIX = "_ASAP7_75t_SL"
IR_DROP_MAX_PCT = 3.0
SRAM_MW = 1.5

LEVELS = ("fce_rx", "fce_top")
CHECKS = ("utilization", "channels", "aspect", "slvt", "ir", "withdrawn")
SRAM = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
SIGNOFF = ROOT / "build" / "signoff"
MEASURE_SECONDS = 1800


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"check_targets: {'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ---------------------------------------------------------------------------
# layout figures, measured inside openroad -python

def measure(path):
    import odb

    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    chip = database.getChip() if database is not None else None
    block = chip.getBlock() if chip is not None else None
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    units = block.getDbUnitsPerMicron()

    def microns(rect):
        return [value / units for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]

    # sort the instances: logic, taps, fill and decap, macros
    counts = Counter()
    areas = Counter()
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            kind = "macro"
            macros.append({"name": inst.getName(), "master": name, "box": microns(inst.getBBox()),
                           "orient": inst.getOrient()})
        elif master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            kind = "tap"
        elif master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getType().startswith("ENDCAP") \
                or PHYSICAL_ONLY.match(name):
            kind = "fill"
        else:
            kind = "logic"
        counts[kind] += 1
        if name.endswith(SLVT_SUFFIX):
            counts[f"{kind}_slvt"] += 1
        areas[kind] += master.getWidth() * master.getHeight() / units ** 2
    return {"block": block.getName(), "die": microns(block.getDieArea()), "core": microns(block.getCoreArea()),
            "counts": dict(counts), "areas": dict(areas), "macros": macros}


def measure_level(level, path):
    """Figures of one level's database, or the reason they cannot be had."""
    if not path.is_file():
        return None, f"{path} is missing"
    print(f"check_targets: reading {level} from {path}", flush=True)
    with tempfile.TemporaryDirectory(prefix="check_targets.") as scratch:
        output = Path(scratch) / "figures.json"
        environment = dict(os.environ)
        environment["FCE_CHECK_TARGETS"] = json.dumps({"odb": str(path), "output": str(output)})
        command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   str(Path(__file__).resolve())]
        try:
            result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                    timeout=MEASURE_SECONDS, check=False)
        except FileNotFoundError:
            return None, "openroad is not installed"
        except subprocess.TimeoutExpired:
            return None, f"openroad took over {MEASURE_SECONDS} s on {path}"
        if result.returncode != 0 or not output.is_file():
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            return None, f"openroad could not read {path} (code {result.returncode}): {' | '.join(tail)}"
        figures = json.loads(output.read_text())
    if figures["block"] != level:
        return None, f"{path} holds the block {figures['block']}, not {level}"
    return figures, None


# ---------------------------------------------------------------------------
# layout targets

def check_utilization(report, figures):
    core = figures["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = figures["areas"]
    used = areas.get("logic", 0) + areas.get("tap", 0) + areas.get("macro", 0)
    if core_area <= 0:
        report.item("utilization/fce_rx", False, "the database has no core area")
        return
    utilization = used / core_area
    report.item("utilization/fce_rx", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.1f}% of the core (cells {areas.get('logic', 0):.0f}, taps "
                f"{areas.get('tap', 0):.0f}, macros {areas.get('macro', 0):.0f} um2 over {core_area:.0f} um2), "
                f"target {100 * UTILIZATION_TARGET:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}")


def check_channels(report, figures):
    stack = sorted((macro for macro in figures["macros"] if macro["master"] == "fce_rx"),
                   key=lambda macro: -macro["box"][3])
    problems = []
    if len(stack) != 4:
        problems.append(f"{len(stack)} partitions, wanted 4")
    gaps = []
    for upper, lower in zip(stack, stack[1:]):
        gap = upper["box"][1] - lower["box"][3]
        shared = min(upper["box"][2], lower["box"][2]) - max(upper["box"][0], lower["box"][0])
        gaps.append(gap)
        if shared <= 0:
            problems.append(f"{lower['name']} is not below {upper['name']}")
        if not 0 < gap <= CHANNEL_MAX:
            problems.append(f"{gap:.3f} um between {upper['name']} and {lower['name']}")
    names = ", ".join(macro["name"] for macro in stack)
    report.item("channels/fce_top", not problems, "; ".join(problems) if problems else
                f"{', '.join(f'{gap:.3f}' for gap in gaps)} um between {names}, north to south "
                f"(at most {CHANNEL_MAX:g})")


def check_aspect(report, figures):
    die = figures["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height if height > 0 else 0.0
    ok = width > height and abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE
    report.item("aspect/fce_top", ok,
                f"die {width:.3f} um west to east by {height:.3f} um south to north, {aspect:.3f}:1 "
                f"(target {ASPECT_TARGET}:1 +/- {ASPECT_TOLERANCE}, long side west to east)")


def check_slvt(report, level, figures):
    counts = figures["counts"]
    logic = counts.get("logic", 0)
    slvt = counts.get("logic_slvt", 0)
    everything = logic + counts.get("tap", 0) + counts.get("fill", 0)
    everything_slvt = slvt + counts.get("tap_slvt", 0) + counts.get("fill_slvt", 0)
    if logic == 0:
        report.item(f"slvt/{level}", False, "the database has no standard cell")
        return
    share = slvt / logic
    report.item(f"slvt/{level}", share <= SLVT_MAX,
                f"{100 * share:.2f}% ({slvt} of {logic} standard cells, fill, decap and taps left out; "
                f"at most {100 * SLVT_MAX:.0f}%); {100 * everything_slvt / everything:.2f}% with them "
                f"({everything_slvt} of {everything})")


# ---------------------------------------------------------------------------
# static IR drop from the sign-off reports

class ReportError(Exception):
    pass


def read_signoff(level, folder):
    path = folder / "report.json"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        run = json.loads(path.read_text())
        items = run["checks"]["ir"]["items"]
        figures = run["figures"]
        inputs = run["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path} has no IR check, figures or inputs ({error!r})") from error
    # A level's run names the level's design as its top: the ECO's run of
    # release 1.3 (fce_top_eco) times the design fce_top as well.
    if run.get("top") != level:
        raise ReportError(f"{path} is the run of {run.get('name')}, whose top is {run.get('top')}, not {level}")
    drops = {}
    for item in items:
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not net:
            continue
        value = re.match(r"\s*([0-9.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not value:
            raise ReportError(f"{path}: unparsed {item['name']}: {item.get('text')!r}")
        drops[net.group(1)] = float(value.group(1))
    if not drops:
        status = run["checks"]["ir"].get("status")
        first = items[0].get("text") if items else "no items"
        raise ReportError(f"{path}: the IR check ({status}) gives no drop/NET item: {first}")
    if "power_mw" not in figures:
        raise ReportError(f"{path} has no power_mw figure")
    return {"drops": drops, "power_mw": figures["power_mw"], "inputs": inputs}


def instance_power(folder):
    """Liberty power of each instance, as the power check wrote it: {name: (cell, watts)}."""
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ReportError(f"{path} has an unknown header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], float(fields[5]))
        except (IndexError, ValueError) as error:
            raise ReportError(f"{path} line {number} does not read: {line[:80]!r}") from error
    return power


def solver_power(folder, net):
    """Power of each instance that the IR solver drew from the net: {name: watts}."""
    path = folder / "ir" / f"{net}.tcl"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    listing = re.search(r"^set ::so::watts \[list (.*?)\]$", path.read_text(), re.M)
    if not listing:
        raise ReportError(f"{path} has no ::so::watts list")
    words = [word.replace("\\", "") for word in re.findall(r'"((?:[^"\\]|\\.)*)"', listing.group(1))]
    if not words or len(words) % 2:
        raise ReportError(f"{path}: the ::so::watts list does not read as name and power pairs")
    try:
        return {name: float(watts) for name, watts in zip(words[0::2], words[1::2])}
    except ValueError as error:
        raise ReportError(f"{path}: {error}") from error


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_power_counted(report, level, folder, odb, run, partition_mw):
    """Each SRAM, and at the top each partition, as the IR solver counted it."""
    problems = []
    if not odb.is_file():
        problems.append(f"{odb} is missing, so the report cannot be tied to it")
    elif sha256(odb) not in run["inputs"].values():
        problems.append(f"the report was not run on {odb}")
    liberty = instance_power(folder)
    memories = {name: cell for name, (cell, _) in liberty.items() if SRAM.match(cell)}
    expected = {master: count for master, count in MACROS[level].items() if SRAM.match(master)}
    if Counter(memories.values()) != Counter(expected):
        problems.append(f"SRAMs {dict(Counter(memories.values()))} in the power table, wanted {expected}")
    partitions = [name for name, (cell, _) in liberty.items() if cell == "fce_rx"]
    if level == "fce_top" and len(partitions) != MACROS[level]["fce_rx"]:
        problems.append(f"{len(partitions)} partitions in the power table, wanted {MACROS[level]['fce_rx']}")

    # extra power on top of Liberty, as the solver had it on each rail
    added = []
    counted = []
    for net in sorted(run["drops"]):
        watts = solver_power(folder, net)
        total_mw = 1e3 * sum(watts.values())
        if abs(total_mw - run["power_mw"]) > 1e-3 * run["power_mw"]:
            problems.append(f"{net} was solved at {total_mw:.4g} mW, the power check gives {run['power_mw']:.4g} mW")
        for name in memories:
            if name not in watts:
                problems.append(f"{name} draws nothing from {net}")
                continue
            extra = 1e3 * (watts[name] - liberty[name][1])
            added.append(extra)
            counted.append(1e3 * watts[name])
            if extra < SRAM_MW - 1e-6:
                problems.append(f"{name} counts {extra:.4f} mW over Liberty on {net}, wanted {SRAM_MW}")
        for name in partitions:
            mw = 1e3 * watts.get(name, 0.0)
            if partition_mw is None or mw < partition_mw * (1 - 1e-3):
                problems.append(f"{name} counts {mw:.4g} mW on {net}, the partition's own run "
                                f"{'is unknown' if partition_mw is None else f'gives {partition_mw:.4g} mW'}")
    if not added:
        problems.append("no SRAM was found in the IR current")
    detail = (f"report of this layout, IR current {run['power_mw']:.2f} mW on {' and '.join(sorted(run['drops']))}; "
              f"{len(memories)} SRAMs ({', '.join(f'{count} {master}' for master, count in sorted(expected.items()))}) "
              f"at Liberty + {min(added, default=0):.3f} to {max(added, default=0):.3f} mW, "
              f"{min(counted, default=0):.3f} to {max(counted, default=0):.3f} mW each")
    if partitions and partition_mw is not None:
        detail += f"; {len(partitions)} partitions at their own run's {partition_mw:.2f} mW or more"
    report.item(f"ir power/{level}", not problems, "; ".join(problems[:4]) if problems else detail)


def check_ir(report, odbs, folders):
    runs = {}
    for level in LEVELS:
        try:
            runs[level] = read_signoff(level, folders[level])
        except ReportError as error:
            report.item(f"ir power/{level}", False, str(error))
            continue
        try:
            partition_mw = runs.get("fce_rx", {}).get("power_mw")
            check_power_counted(report, level, folders[level], odbs[level], runs[level], partition_mw)
        except ReportError as error:
            report.item(f"ir power/{level}", False, str(error))

    # partition and top drops add on each rail
    nets = sorted(set().union(*(run["drops"] for run in runs.values()))) or ["VDD", "VSS"]
    for net in nets:
        shares = {level: runs.get(level, {}).get("drops", {}).get(net) for level in LEVELS}
        if None in shares.values():
            unknown = [level for level, share in shares.items() if share is None]
            report.item(f"ir drop/{net}", False, f"no drop on {net} from {', '.join(unknown)}")
            continue
        total = sum(shares.values())
        report.item(f"ir drop/{net}", total <= IR_DROP_MAX_PCT,
                    f"{shares['fce_rx']:.3f}% in the partition + {shares['fce_top']:.3f}% at the top = "
                    f"{total:.3f}% (at most {IR_DROP_MAX_PCT:g}%)")


# ---------------------------------------------------------------------------
# withdrawn macro

def check_withdrawn(report, files):
    command = [str(ROOT / "scripts" / "check_withdrawn_macro.sh"), *map(str, files)]
    print(f"check_targets: withdrawn macro in {len(files)} files", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=MEASURE_SECONDS, check=False)
    except subprocess.TimeoutExpired:
        report.item("withdrawn", False, f"the search took over {MEASURE_SECONDS} s")
        return
    lines = (result.stdout + result.stderr).strip().splitlines()
    for line in lines[:-1]:
        print(f"check_targets:       {line}", flush=True)
    summary = lines[-1].removeprefix("withdrawn: ") if lines else f"no output, code {result.returncode}"
    report.item("withdrawn", result.returncode == 0, summary)


# ---------------------------------------------------------------------------

def run(options):
    report = Report()
    chosen = set(options.only.split(",")) if options.only else set(CHECKS)
    unknown = chosen - set(CHECKS)
    if unknown:
        report.item("options", False, f"unknown checks {sorted(unknown)}, known {', '.join(CHECKS)}")
        return report
    odbs = {"fce_rx": Path(options.partition_odb).resolve(), "fce_top": Path(options.top_odb).resolve()}
    folders = {"fce_rx": Path(options.partition_signoff).resolve(), "fce_top": Path(options.top_signoff).resolve()}

    # each level's layout figures, read once
    needed = {"fce_rx": chosen & {"utilization", "slvt"}, "fce_top": chosen & {"channels", "aspect", "slvt"}}
    figures = {}
    errors = {}
    for level in LEVELS:
        if needed[level]:
            figures[level], errors[level] = measure_level(level, odbs[level])

    layout_checks = [("utilization", "fce_rx", check_utilization), ("channels", "fce_top", check_channels),
                     ("aspect", "fce_top", check_aspect), ("slvt", "fce_rx", check_slvt), ("slvt", "fce_top", check_slvt)]
    for check, level, judge in layout_checks:
        if check not in chosen:
            continue
        if errors[level]:
            report.item(f"{check}/{level}", False, errors[level])
        elif check == "slvt":
            judge(report, level, figures[level])
        else:
            judge(report, figures[level])
    if "ir" in chosen:
        check_ir(report, odbs, folders)
    if "withdrawn" in chosen:
        files = options.withdrawn or [
            odbs["fce_rx"], odbs["fce_rx"].with_name("6_final.v"), odbs["fce_rx"].with_name("6_final.gds"),
            odbs["fce_rx"].with_name("fce_rx.lef"),
            odbs["fce_top"], odbs["fce_top"].with_name("6_final.v"), odbs["fce_top"].with_name("6_final.gds")]
        check_withdrawn(report, files)
    return report


def main():
    # Inside openroad -python the arguments come in the environment.
    if "FCE_CHECK_TARGETS" in os.environ:
        arguments = json.loads(os.environ["FCE_CHECK_TARGETS"])
        Path(arguments["output"]).write_text(json.dumps(measure(arguments["odb"])))
        sys.exit(0)

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-odb", default=RESULTS / "fce_rx" / "base" / "6_final.odb")
    parser.add_argument("--top-odb", default=RESULTS / "fce_top" / "base" / "6_final.odb")
    parser.add_argument("--partition-signoff", default=SIGNOFF / "fce_rx", help="the partition's sign-off folder")
    parser.add_argument("--top-signoff", default=SIGNOFF / "fce_top", help="the top's sign-off folder")
    parser.add_argument("--withdrawn", nargs="+", type=Path,
                        help="files to search for the withdrawn macro (default: both levels' final views)")
    parser.add_argument("--only", help=f"some of {','.join(CHECKS)}")
    options = parser.parse_args()
    try:
        report = run(options)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"check_targets: FAIL  the check stopped: {error!r}", flush=True)
        sys.exit(2)
    print(f"check_targets: {report.passed} passed, {report.failed} failed", flush=True)
    sys.exit(1 if report.failed or report.passed == 0 else 0)


if __name__ == "__main__":
    main()
