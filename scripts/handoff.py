#!/usr/bin/env python3
# Hand-off constraints and checks

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from itertools import zip_longest
from pathlib import Path

from flat_timing import kit_libraries, level_config

ROOT = Path(__file__).resolve().parent.parent
SDC_SCRIPT = ROOT / "flow" / "handoff_sdc.tcl"
CHECK_SCRIPT = ROOT / "flow" / "handoff_check.tcl"

# hand-off corner: sign-off corner, kit corner
CORNERS = {"slow": ("SS", "WC"), "typical": ("TT", "TC"), "fast": ("FF", "BC")}
MODE_TITLES = {"func": "functional mode", "shift": "scan shift mode"}

# What a stand-alone SDC must not hold: a file sourced from a tool's
# installation, a switch on the environment or on the flow's state, or a
# budget still to be measured.
NOT_STANDALONE = re.compile(r"^\s*source\b|::env|clock_tree_built|info\s+exists|at_mean_arrival|mean_clock_arrival",
                            re.M)
# Sign-off's report and the check both round the slack to 1 fs.
SLACK_TOLERANCE_PS = 0.002

# a warning or an error in a session's log
MESSAGE = re.compile(r"^(Warning|Error|\[WARNING|\[ERROR)", re.M)


class Checks:
    def __init__(self, level):
        self.level = level
        self.rows = []

    def record(self, name, passed, text):
        self.rows.append((name, "pass" if passed else "FAIL", text))
        print(f"handoff: {self.level} {name}: {'pass' if passed else 'FAIL'}, {text}", flush=True)

    @property
    def failed(self):
        return [row for row in self.rows if row[1] != "pass"]


def shown(path):
    return os.path.relpath(path, ROOT)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views(arguments, level):
    folder = arguments.out / level
    return {
        "gds": folder / f"{level}.gds",
        "lef": folder / f"{level}.lef",
        "netlist": folder / f"{level}.v",
        "lib": {corner: folder / f"{level}_{corner}.lib" for corner in CORNERS},
        "spef": {corner: folder / f"{level}_{corner}.spef" for corner in CORNERS},
        "sdc": {(mode, corner): folder / f"{level}_{mode}_{corner}.sdc"
                for mode in arguments.modes for corner in CORNERS},
    }


def check_provenance(report, checks):
    """Every layout file that the level's sign-off run read is as it was then."""
    changed = []
    for path, digest in report["inputs"].items():
        if not path.startswith("build/flow/"):
            continue
        current = ROOT / path
        if not current.is_file() or sha256(current) != digest:
            changed.append(path)
    read = sum(path.startswith("build/flow/") for path in report["inputs"])
    if changed:
        checks.record("signoff-inputs", False, f"changed since sign-off read them: {', '.join(changed)}")
    else:
        checks.record("signoff-inputs", True, f"{read} layout files as sign-off ({report['verdict']}) read them")


def spef_lines(path):
    with open(path) as file:
        for line in file:
            if line.startswith(("*DATE", "*DIVIDER")):
                continue
            yield line.replace("\\/", "/")


def check_parasitics(arguments, level, files, checks):
    """The hand-off SPEF is sign-off's extraction, apart from the date and the divider."""
    for corner, path in files["spef"].items():
        reference = arguments.signoff / arguments.config / "parasitics" / f"{CORNERS[corner][0]}.spef"
        if not reference.is_file():
            checks.record(f"spef-{corner}", False, f"no {reference}")
            continue
        count = 0
        difference = None
        for count, (ours, theirs) in enumerate(zip_longest(spef_lines(path), spef_lines(reference)), 1):
            if ours != theirs:
                difference = count
                break
        if difference is None:
            checks.record(f"spef-{corner}", True, f"{count} lines equal to {shown(reference)}")
        else:
            checks.record(f"spef-{corner}", False, f"differs from {shown(reference)} at line {difference}")


def libraries(arguments, corner):
    """The kit's libraries of the corner, without the clock-gate condition, and every macro's view."""
    _, kit_corner = CORNERS[corner]
    found = kit_libraries(arguments.platform, kit_corner, arguments.work)
    for macro in level_config(arguments.config).get("macro", []):
        name = macro["name"]
        if (ROOT / "signoff" / f"{name}.toml").is_file():
            found.append(arguments.out / name / f"{name}_{corner}.lib")
        else:
            found.append(arguments.platform / "lib" / "NLDM" / f"{name}.lib")
    return found


def run_sta(arguments, script, environment, log):
    command = ["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", str(script)]
    with open(log, "w") as file:
        try:
            code = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return code


def unconstrained(path):
    """The ports and endpoints that check_setup lists, by kind."""
    kinds = {"missing set_input_delay": "input_delay", "missing set_output_delay": "output_delay",
             "unconstrained endpoint": "endpoints"}
    found = set()
    kind = None
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"Warning: There (?:is|are) \d+ (.*?)\.$", line):
            kind = next((value for key, value in kinds.items() if key in match.group(1)), match.group(1))
        elif line.startswith("  ") and kind:
            found.add((kind, line.strip()))
        elif line.strip():
            found.add(("unread", line.strip()))
    return found


def sdc_commands(path):
    """The commands of an SDC, each on one line, sorted."""
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    return sorted(line for line in text.splitlines() if line.strip() and not line.startswith("#"))


def session(arguments, level, files, mode, corner):
    """The environment of the sessions of one mode and corner, and their folder."""
    signoff_corner = CORNERS[corner][0]
    work = arguments.work / level / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_TOP": level,
        "HANDOFF_LIBERTY": " ".join(str(path) for path in libraries(arguments, corner)),
        "HANDOFF_NETLIST": str(files["netlist"]),
        "HANDOFF_EFFECTIVE": str(arguments.signoff / arguments.config / "timing" / mode / signoff_corner /
                                 "effective.sdc"),
        "HANDOFF_SDC": str(files["sdc"][(mode, corner)]),
        "HANDOFF_TITLE": f"{level}, {MODE_TITLES.get(mode, mode)}, {corner} corner ({signoff_corner})",
        "HANDOFF_SOURCE": " ".join(next(entry["sdc"] for entry in level_config(arguments.config)["mode"]
                                        if entry["name"] == mode)),
        "HANDOFF_SPEF": str(files["spef"][corner]),
        "HANDOFF_OUT": str(work),
    })
    return environment, work


def write_constraints(arguments, environment, work, name):
    """Write the SDC from the one that sign-off timed. It must stand alone."""
    sdc = Path(environment["HANDOFF_SDC"])
    code = run_sta(arguments, SDC_SCRIPT, environment, work / "write.log")
    messages = MESSAGE.findall((work / "write.log").read_text())
    if code != 0 or messages or not sdc.is_file():
        return [(f"sdc-{name}", False, f"writing it ended with exit {code} and {len(messages)} messages, "
                                       f"see {work / 'write.log'}")]
    commands = sdc_commands(sdc)
    found = [match.group(0).strip() for match in NOT_STANDALONE.finditer(sdc.read_text())]
    return [(f"sdc-{name}", not found and len(commands) > 10,
             f"{len(commands)} commands" + (f", holds {', '.join(sorted(set(found)))}" if found else ""))]


def check_constraints(arguments, environment, work, report, mode, corner, name):
    """Read the SDC with the views in a fresh session, and compare it and its slack with sign-off's."""
    code = run_sta(arguments, CHECK_SCRIPT, environment, work / "check.log")
    messages = [line for line in (work / "check.log").read_text().splitlines() if MESSAGE.match(line)]
    summary = work / "summary.tsv"
    if code != 0 or not summary.is_file():
        return [(f"read-{name}", False, f"the session ended with exit {code}, see {work / 'check.log'}")]
    results = [(f"read-{name}", not messages,
                f"{len(messages)} warnings or errors" + (f", first: {messages[0]}" if messages else ""))]
    clock_text = (work / "clocks.rpt").read_text().strip()
    results.append((f"clocks-{name}", not clock_text, "clean" if not clock_text else clock_text.splitlines()[0]))

    # What is left without a constraint is what sign-off found and judged
    # in its audit of the mode: asynchronous inputs under a delay bound, and
    # endpoints that another mode times.
    ours = unconstrained(work / "unconstrained.rpt")
    audit = Path(environment["HANDOFF_EFFECTIVE"]).parent.parent / "SS" / "audit.tsv"
    if audit.is_file():
        theirs = {tuple(row.split("\t")[1:3]) for row in audit.read_text().splitlines()
                  if row.startswith("unconstrained\t")}
        listed = ", ".join(f"{kind} {pin}" for kind, pin in sorted(ours)[:6]) or "none"
        if len(ours) > 6:
            listed += f" and {len(ours) - 6} more"
        results.append((f"unconstrained-{name}", ours == theirs,
                        f"{listed}, " + ("as sign-off's audit found" if ours == theirs else
                                         f"where sign-off's audit found {len(theirs)}")))
    else:
        results.append((f"unconstrained-{name}", False, f"no {shown(audit)} to compare with"))
    figures = dict(line.split("\t") for line in summary.read_text().splitlines())
    unannotated = int(figures["unannotated"])
    results.append((f"parasitics-{name}", unannotated == 0, f"{unannotated} loaded nets without parasitics"))

    # The constraints as read are those that sign-off timed. The writer
    # lists the derates of library cells in no fixed order.
    effective = Path(environment["HANDOFF_EFFECTIVE"])
    readback = sdc_commands(work / "readback.sdc")
    timed = sdc_commands(effective)
    same = readback == timed
    results.append((f"same-{name}", same, f"{len(readback)} commands read back, "
                                           f"{'equal to' if same else 'DIFFERENT from'} the {len(timed)} of "
                                           f"{shown(effective)}"))

    # and they give sign-off's slack
    signoff_corner = CORNERS[corner][0]
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{signoff_corner}_ns"
        measured = float(figures[f"{side}_ps"])
        if key not in report["figures"]:
            results.append((f"{side}-{name}", False, f"sign-off's report has no {key}"))
            continue
        signed = report["figures"][key] * 1000
        results.append((f"{side}-{name}", abs(measured - signed) <= SLACK_TOLERANCE_PS,
                        f"{measured:.3f} ps, sign-off {signed:.3f} ps"))
    return results


def run_session(arguments, level, files, report, mode, corner):
    """Write the SDC of one mode and corner, then check it."""
    name = f"{mode}-{corner}"
    print(f"handoff: {level} {name} started", flush=True)
    start = time.monotonic()
    environment, work = session(arguments, level, files, mode, corner)
    results = write_constraints(arguments, environment, work, name)
    if all(passed for _, passed, _ in results):
        results += check_constraints(arguments, environment, work, report, mode, corner, name)
    print(f"handoff: {level} {name} ended after {time.monotonic() - start:.0f} s", flush=True)
    return results


def netlist_ports(path):
    ports = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                name = match.group(4)
                if match.group(2) is None:
                    ports.add(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            elif re.match(r"\s*(wire|assign)\b|\s*\S+\s+\S+\s*\(", line) and ports:
                break
    return ports


def liberty_pins(path):
    """Each pin's name and the first clock-to-output delay of each of its rising-edge arcs."""
    pins = set()
    delays = {}
    pin = related = None
    arc = False
    with open(path) as file:
        for line in file:
            if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line):
                pin = match.group(1)
                pins.add(pin)
            elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
                related = match.group(1)
            elif re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
                arc = True
            elif arc and (match := re.match(r'\s*values\s*\(\s*"([-0-9.eE+]+)', line)):
                delays[(pin, related)] = float(match.group(1))
                arc = False
    return pins, delays


def lef_pins(path):
    """The signal and supply pins and the size of the abstract."""
    text = path.read_text()
    signals = set()
    supplies = set()
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", match.group(2)):
            supplies.add(match.group(1))
        else:
            signals.add(match.group(1))
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    return signals, supplies, (float(size.group(1)), float(size.group(2))) if size else None


def check_views(level, files, report, checks):
    """The LEF and the Liberty views against the netlist, and the Liberty views against each other."""
    ports = netlist_ports(files["netlist"])
    pins, supplies, size = lef_pins(files["lef"])
    figures = report["figures"]
    die = (figures.get("die_width_um"), figures.get("die_height_um"))
    matches = size is not None and all(side is not None and abs(a - side) < 0.001 for a, side in zip(size, die))
    checks.record("lef", pins == ports and matches,
                  f"{len(pins)} pins for {len(ports)} ports, {len(ports - pins)} missing, {len(pins - ports)} extra, "
                  f"size {size} against the die's {die}")

    # The timing model lists the supply pins too, as inputs without arcs.
    delays = {}
    for corner, path in files["lib"].items():
        lib_pins, delays[corner] = liberty_pins(path)
        checks.record(f"lib-{corner}", lib_pins == ports | supplies and bool(delays[corner]),
                      f"{len(lib_pins)} pins for {len(ports)} ports and {len(supplies)} supplies, "
                      f"{len(delays[corner])} clock-to-output arcs")

    # Each corner's clock-to-output is faster than the slower corner's, which
    # a session with several corners loaded would not give.
    for slower, faster in (("slow", "typical"), ("typical", "fast")):
        arcs = delays[slower].keys() & delays[faster].keys()
        ordered = [arc for arc in arcs if delays[faster][arc] < delays[slower][arc]]
        same_arcs = delays[slower].keys() == delays[faster].keys()
        ratio = max((delays[faster][arc] / delays[slower][arc] for arc in arcs), default=0)
        checks.record(f"lib-{faster}-faster", same_arcs and bool(arcs) and len(ordered) == len(arcs),
                      f"{len(ordered)} of {len(arcs)} clock-to-output arcs faster than at {slower}, "
                      f"at most {ratio:.2f} of it")


def main():
    parser = argparse.ArgumentParser(description="Write a level's hand-off SDCs from sign-off's and check its views.")
    parser.add_argument("level")
    parser.add_argument("--config", help="sign-off configuration in signoff/ whose run judged the views, "
                                         "such as an ECO's (default: the level)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "handoff", help="hand-off folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "handoff-work", help="logs and reports")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff", help="sign-off output")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    arguments = parser.parse_args()
    for name in ("out", "work", "signoff"):
        setattr(arguments, name, getattr(arguments, name).absolute())
    level = arguments.level
    arguments.config = arguments.config or level
    if not (ROOT / "signoff" / f"{arguments.config}.toml").is_file():
        print(f"handoff: FAIL, no sign-off configuration signoff/{arguments.config}.toml")
        return 1
    arguments.modes = [mode["name"] for mode in level_config(arguments.config).get("mode", [])]
    checks = Checks(level)

    # sign-off's run of this level
    report_path = arguments.signoff / arguments.config / "report.json"
    if not report_path.is_file():
        print(f"handoff: FAIL, no sign-off run of {arguments.config} in {arguments.signoff}; "
              f"run signoff on signoff/{arguments.config}.toml first")
        return 1
    report = json.loads(report_path.read_text())
    files = views(arguments, level)
    needed = [files["gds"], files["lef"], files["netlist"], *files["lib"].values(), *files["spef"].values()]
    needed += [arguments.signoff / arguments.config / "timing" / mode / CORNERS[corner][0] / "effective.sdc"
               for mode, corner in files["sdc"]]
    for corner in CORNERS:
        needed += libraries(arguments, corner)
    missing = [str(path) for path in needed if not Path(path).is_file()]
    if missing:
        print("handoff: FAIL, missing files:", *missing, sep="\n  ")
        return 1
    print(f"handoff: {level}, sign-off run {arguments.config}, modes {' '.join(arguments.modes)}, "
          f"corners {' '.join(CORNERS)}", flush=True)

    check_provenance(report, checks)
    check_parasitics(arguments, level, files, checks)
    check_views(level, files, report, checks)

    # one session pair for each mode and corner
    sessions = list(files["sdc"])
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for results in pool.map(lambda pair: run_session(arguments, level, files, report, *pair), sessions):
            for name, passed, text in results:
                checks.record(name, passed, text)

    # summary
    width = max(len(row[0]) for row in checks.rows)
    text = "".join(f"{name:<{width}}  {verdict:<4}  {detail}\n" for name, verdict, detail in checks.rows)
    (arguments.out / level / "checks.txt").write_text(
        f"Hand-off checks of {level} against sign-off run {arguments.config}\n\n{text}")
    if checks.failed:
        print(f"handoff: {level} FAIL, {len(checks.failed)} of {len(checks.rows)} checks failed; "
              f"logs under {arguments.work / level}")
        return 1
    print(f"handoff: {level} PASS, {len(checks.rows)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
