#!/usr/bin/env python3
# Flat timing runner

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"

# sign-off corner: role, kit corner
CORNERS = {"SS": ("slow", "WC"), "FF": ("fast", "BC")}

# OpenSTA passes no clock edge through the kit's clock gate where a case
# analysis holds ENA or SE at 1, because of the condition on its CLK to GCLK
# arc. Sign-off times that arc unconditionally, so a run-time copy of the
# library drops the condition too.
CLOCK_GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def level_config(level):
    path = ROOT / "signoff" / f"{level}.toml"
    with open(path, "rb") as file:
        return tomllib.load(file)


def top_module(level):
    """The module that the level's design file names as its top."""
    design = level_config(level).get("design")
    if not design:
        sys.exit(f"flat timing: signoff/{level}.toml names no design file")
    with open(ROOT / design) as file:
        module = json.load(file).get("top")
    if not module:
        sys.exit(f"flat timing: {design} names no top module")
    return module


def make_variable(path, name):
    text = path.read_text()
    match = re.search(rf"^export\s+{name}\s*\??=\s*((?:.*\\\n)*.*)$", text, re.M)
    if not match:
        sys.exit(f"flat timing: {path} sets no {name}")
    return match.group(1).replace("\\\n", " ").split()


def kit_libraries(platform, kit_corner, out):
    thresholds = make_variable(ROOT / "flow" / "common.mk", "ASAP7_USE_VT")
    templates = make_variable(platform / "config.mk", f"{kit_corner}_NLDM_LIB_FILES_T")
    library_dir = platform / "lib" / "NLDM"
    libraries = []
    for threshold in thresholds:
        tag = threshold.removesuffix("VT")
        for template in templates:
            path = Path(template.replace("$(LIB_DIR)", str(library_dir)).replace("PLACEHOLDER", tag))
            libraries.append(ungated_copy(path, out))
    return libraries


def ungated_copy(path, out):
    if path.suffix == ".gz" or not path.is_file():
        return path
    text = path.read_text()
    if CLOCK_GATE_CONDITION not in text:
        if "clock_gate_out_pin" in text:
            sys.exit(f"flat timing: the clock gates of {path} have another condition on CLK to GCLK")
        return path
    copy = out / "liberty" / path.name
    if not copy.is_file() or copy.stat().st_mtime < path.stat().st_mtime:
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(CLOCK_GATE_CONDITION, ""))
    return copy


def macro_libraries(platform, levels, role):
    libraries = {}
    for level in levels:
        for macro in level_config(level).get("macro", []):
            name = macro["name"]
            if name in levels:
                continue
            view = macro.get("lib", str(platform / "lib" / "NLDM" / f"{name}.lib"))
            if isinstance(view, dict):
                view = view[role]
            libraries[name] = ROOT / view
    return list(libraries.values())


def partitions(top):
    names = [macro["name"] for macro in level_config(top).get("macro", [])]
    return [name for name in names if (ROOT / "signoff" / f"{name}.toml").is_file()]


def run_folders(arguments, blocks):
    """Each level's sign-off output: the top's and a partition's under --levels by
    name, or a partition's beside the report that the top's [[macro]] names."""
    folders = {arguments.top: arguments.levels / arguments.top}
    reports = {macro["name"]: macro.get("report") for macro in level_config(arguments.top).get("macro", [])}
    for block in blocks:
        report = reports.get(block)
        folders[block] = (ROOT / report).parent.resolve() if report else arguments.levels / block
    return folders


def effective_sdc(arguments, mode, corner):
    """The constraints that the level's own sign-off run read at MODE and CORNER."""
    if not arguments.budgets_from:
        return None
    return arguments.budgets_from / "timing" / mode / corner / "effective.sdc"


def run_session(arguments, blocks, folders, mode, sdc, corner):
    role, kit_corner = CORNERS[corner]
    effective = effective_sdc(arguments, mode, corner)
    out = arguments.out / mode / corner
    out.mkdir(parents=True, exist_ok=True)
    libraries = kit_libraries(arguments.platform, kit_corner, arguments.out)
    libraries += macro_libraries(arguments.platform, blocks + [arguments.top], role)
    environment = dict(os.environ)
    environment.update({
        "FLAT_TOP": arguments.top,
        "FLAT_TOP_MODULE": top_module(arguments.top),
        "FLAT_BLOCKS": " ".join(blocks),
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_ROLE": role,
        "FLAT_LIBERTY": " ".join(str(path) for path in libraries),
        "FLAT_SDC": " ".join(str(ROOT / path) for path in sdc),
        "FLAT_EFFECTIVE_SDC": str(effective) if effective else "",
        "FLAT_RUNS": " ".join(f"{level} {folder}" for level, folder in folders.items()),
        "FLAT_ROOT": str(ROOT),
        "FLAT_OUT": str(out),
        "FLAT_UNANNOTATED": str(arguments.unannotated),
        "FLAT_PATHS": str(arguments.paths),
    })
    summary = out / "summary.tsv"
    summary.unlink(missing_ok=True)
    print(f"flat timing: {mode} {corner} started", flush=True)
    start = time.monotonic()
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    with open(out / "sta.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            code = "no sta"
            print(f"flat timing: cannot start sta: {error}", file=log)
    seconds = time.monotonic() - start
    verdict = next((line.strip() for line in reversed((out / "sta.log").read_text().splitlines())
                    if line.startswith(("flat timing: PASS", "flat timing: FAIL", "Error"))), "no verdict")
    print(f"flat timing: {mode} {corner} ended after {seconds:.0f} s, exit {code}, {verdict}", flush=True)
    row = summary.read_text().splitlines()[1] if summary.is_file() else None
    return code, row


def main():
    parser = argparse.ArgumentParser(description="Time a level flat with its partitions' netlists and parasitics.")
    parser.add_argument("top", nargs="?", default="fce_top", help="level timed as the top (default fce_top)")
    parser.add_argument("--modes", nargs="+", help="modes of the level's sign-off configuration (default all)")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["SS", "FF"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read FILE in place of the mode's SDC")
    parser.add_argument("--add-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read FILE after the mode's SDC")
    parser.add_argument("--budgets-from", type=Path, metavar="DIR",
                        help="the top's sign-off output: read the constraints that its run wrote for each mode "
                             "and corner (timing/MODE/CORNER/effective.sdc) in place of the mode's SDC, so that "
                             "the port budgets count from the register that run took as the mean clock arrival; "
                             "files of --add-sdc follow")
    parser.add_argument("--levels", type=Path, default=ROOT / "build" / "signoff",
                        help="sign-off output with LEVEL/layout and LEVEL/parasitics, for the top and for each "
                             "partition whose [[macro]] names no report")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, help="output folder (default build/flat/TOP)")
    parser.add_argument("--unannotated", type=int, default=0,
                        help="loaded nets allowed without full parasitics (default 0)")
    parser.add_argument("--paths", type=int, default=10, help="paths reported per check")
    parser.add_argument("--jobs", type=int, choices=[1, 2], default=2, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    arguments = parser.parse_args()
    arguments.out = (arguments.out or ROOT / "build" / "flat" / arguments.top).resolve()
    arguments.levels = arguments.levels.resolve()
    if arguments.budgets_from:
        arguments.budgets_from = arguments.budgets_from.resolve()

    # modes and partitions from the sign-off configuration
    blocks = partitions(arguments.top)
    modes = {mode["name"]: mode["sdc"] for mode in level_config(arguments.top).get("mode", [])}
    if not modes:
        sys.exit(f"flat timing: signoff/{arguments.top}.toml names no mode")
    if arguments.budgets_from:
        if arguments.sdc:
            sys.exit("flat timing: --sdc and --budgets-from both replace the mode's SDC")
        modes = {mode: [] for mode in modes}
    for option, replace in ((arguments.sdc, True), (arguments.add_sdc, False)):
        for setting in option:
            mode, _, path = setting.partition("=")
            if mode not in modes or not path:
                sys.exit(f"flat timing: expected MODE=FILE with a mode of {arguments.top}: {setting}")
            modes[mode] = (modes[mode] if not replace else []) + [str(Path(path).resolve())]
    selected = arguments.modes or list(modes)
    for mode in selected:
        if mode not in modes:
            sys.exit(f"flat timing: {arguments.top} has no mode {mode}")

    # check the inputs before any session starts
    folders = run_folders(arguments, blocks)
    needed = [SCRIPT]
    for level in blocks + [arguments.top]:
        needed.append(folders[level] / "layout" / "final.v")
        needed += [folders[level] / "parasitics" / f"{corner}.spef" for corner in arguments.corners]
    for mode in selected:
        needed += [ROOT / path for path in modes[mode]]
        needed += [effective_sdc(arguments, mode, corner) for corner in arguments.corners
                   if arguments.budgets_from]
    for corner in arguments.corners:
        role, kit_corner = CORNERS[corner]
        needed += kit_libraries(arguments.platform, kit_corner, arguments.out)
        needed += macro_libraries(arguments.platform, blocks + [arguments.top], role)
    missing = [str(path) for path in needed if not Path(path).is_file()]
    if missing:
        print("flat timing: FAIL, missing files:", *missing, sep="\n  ")
        return 1
    print(f"flat timing: {arguments.top} with {', '.join(blocks) or 'no partitions'}, "
          f"modes {' '.join(selected)}, corners {' '.join(arguments.corners)}", flush=True)
    for level, folder in folders.items():
        print(f"flat timing: {level} from {folder}", flush=True)

    # run the sessions, at most two at a time
    sessions = [(mode, corner) for mode in selected for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run_session(arguments, blocks, folders, session[0], modes[session[0]],
                                                            session[1]), sessions))

    # summary, one line per mode and corner
    header = ["mode", "corner", "setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns",
              "hold_failing", "into_setup", "into_hold", "out_setup", "out_hold", "unannotated", "exit"]
    rows = []
    for (mode, corner), (code, row) in zip(sessions, results):
        fields = row.split("\t") if row else [mode, corner] + ["-"] * 11
        rows.append(fields + [str(code)])
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(field.rjust(width) for field, width in zip(line, widths)) for line in [header] + rows]
    text = "\n".join(lines) + "\n"
    (arguments.out / "summary.txt").write_text("Flat timing of %s, slack in ps\n%s" % (arguments.top, text))
    print(text, end="")
    failed = [f"{mode} {corner}" for (mode, corner), (code, row) in zip(sessions, results) if code != 0 or not row]
    if failed:
        print(f"flat timing: FAIL in {', '.join(failed)}; reports under {arguments.out}")
        return 1
    print(f"flat timing: PASS; reports under {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
