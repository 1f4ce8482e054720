#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# file name pattern, view, corner or mode, stage that wrote it
VIEWS = [
    (r"LEVEL\.gds", "GDS", "", "finish"),
    (r"LEVEL\.lef", "LEF abstract", "", "abstract"),
    (r"LEVEL\.v", "netlist", "", "finish"),
    (r"LEVEL_(?P<corner>\w+)\.lib", "Liberty", "{corner}", "abstract"),
    (r"LEVEL_(?P<corner>\w+)\.spef", "SPEF", "{corner}", "finish"),
    (r"LEVEL_(?P<mode>func|shift)_(?P<corner>\w+)\.sdc", "SDC", "{mode}, {corner}", "handoff"),
    (r"checks\.txt", "check results", "", "handoff"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_time(path):
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))


def git(*words):
    return subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True, check=True).stdout


def classify(level, name, variant):
    """The view, its corner or mode, and the stage that wrote it, which for the layout is the variant's."""
    for pattern, view, detail, stage in VIEWS:
        match = re.fullmatch(pattern.replace("LEVEL", re.escape(level)), name)
        if match:
            owner = level if stage == "handoff" else variant
            return view, detail.format(**match.groupdict()), f"{stage}-{owner}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Name every hand-off view with the stage and run that wrote it.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--stamps", type=Path, default=ROOT / "build" / "stamps")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff")
    parser.add_argument("--eco", action="append", default=[], metavar="LEVEL=SCRIPT",
                        help="a level whose views come from an ECO script on its routed database, "
                             "with the stages and sign-off run of LEVEL_eco")
    parser.add_argument("--base-release", help="release of the routed database that the ECO edits")
    parser.add_argument("--copied", action="append", default=[], metavar="LEVEL=VARIANT:STAGE",
                        help="a level whose database is the one that STAGE wrote, unchanged, and whose views "
                             "come from the stages and sign-off run of VARIANT")
    arguments = parser.parse_args()

    # levels from an ECO, and the name of their stages and sign-off run
    ecos = dict(entry.partition("=")[::2] for entry in arguments.eco)
    for level, script in ecos.items():
        if level not in arguments.levels:
            print(f"handoff manifest: FAIL, the ECO names {level}, which is not handed off")
            return 1
        if not script or not (ROOT / script).is_file():
            print(f"handoff manifest: FAIL, no ECO script {script!r} of {level}")
            return 1
    variants = {level: f"{level}_eco" if level in ecos else level for level in arguments.levels}
    copies = {}
    for entry in arguments.copied:
        level, _, rest = entry.partition("=")
        variant, _, stage = rest.partition(":")
        if level not in arguments.levels or level in ecos or not variant or not stage:
            print(f"handoff manifest: FAIL, expected LEVEL=VARIANT:STAGE with a handed-off level "
                  f"that no ECO names: {entry}")
            return 1
        copies[level] = stage
        variants[level] = variant

    # the checkout
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    tree = "clean" if not changed else f"{len(changed)} tracked files changed"
    lines = ["Caminha-FCE hand-off views", "",
             f"Checkout {commit} ({tree}), manifest written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}.",
             "Each view names the stage that wrote it. A stage's stamp is the digest of its inputs and command,",
             "and its date is when it ended. SHA256SUMS holds the checksum of every file.", ""]

    # The ECO's own stage and the routed database that it edits are named
    # too, although they wrote no view.
    stages = {}
    base = f"release {arguments.base_release}'s routed" if arguments.base_release else "the routed"
    for level, script in ecos.items():
        text = (f"{level} is {base} database (stage finish-{level}) with the ECO script {script} applied "
                f"(stage eco-{level}). Its views come from stages finish-{level}_eco and abstract-{level}_eco, "
                f"and they were checked against the sign-off run of signoff/{level}_eco.toml.")
        lines += textwrap.wrap(text, 100) + [""]
        for stage in (f"finish-{level}", f"eco-{level}"):
            stamp = arguments.stamps / stage
            if not stamp.is_file():
                print(f"handoff manifest: FAIL, no stamp {stamp}")
                return 1
            stages[stage] = (stamp.read_text().strip()[:16], stamp_time(stamp))

    for level, stage in copies.items():
        variant = variants[level]
        text = (f"{level}'s database is the one that stage {stage} wrote, copied unchanged. Its views come "
                f"from stages finish-{variant} and abstract-{variant}, which ran the final report, the GDS "
                f"and the views again with the partitions' views of this hand-off, and they were checked "
                f"against the sign-off run of signoff/{variant}.toml.")
        lines += textwrap.wrap(text, 100) + [""]
        stamp = arguments.stamps / stage
        if not stamp.is_file():
            print(f"handoff manifest: FAIL, no stamp {stamp}")
            return 1
        stages[stage] = (stamp.read_text().strip()[:16], stamp_time(stamp))

    # every file of each level
    rows = []
    sums = []
    for level in arguments.levels:
        folder = arguments.out / level
        if not folder.is_dir():
            print(f"handoff manifest: FAIL, no {folder}")
            return 1
        for path in sorted(folder.iterdir()):
            found = classify(level, path.name, variants[level])
            if not found:
                print(f"handoff manifest: FAIL, {path} is no known view")
                return 1
            view, detail, stage = found
            stamp = arguments.stamps / stage
            if not stamp.is_file():
                print(f"handoff manifest: FAIL, no stamp {stamp}")
                return 1
            stages[stage] = (stamp.read_text().strip()[:16], stamp_time(stamp))
            rows.append((f"{level}/{path.name}", view, detail or "-", stage))
            sums.append(f"{sha256(path)}  {level}/{path.name}")
            print(f"handoff manifest: {level}/{path.name}", flush=True)

    # the stages and sign-off runs
    lines += ["Stages", ""]
    width = max(len(stage) for stage in stages)
    lines += [f"  {stage:<{width}}  {stamp}  {date}" for stage, (stamp, date) in sorted(stages.items())]
    lines += ["", "Sign-off runs, whose constraints the SDCs are and whose extraction the SPEF files equal", ""]
    for level in arguments.levels:
        report_path = arguments.signoff / variants[level] / "report.json"
        report = json.loads(report_path.read_text())
        lines.append(f"  {variants[level]:<{width}}  {report['verdict']:<16}  {stamp_time(report_path)}  "
                     f"signoff {report.get('version', '?')}")

    # the views
    lines += ["", "Views", ""]
    header = ("file", "view", "corner or mode", "stage")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(4)]
    for row in [header] + rows:
        lines.append("  " + "  ".join(field.ljust(size) for field, size in zip(row, widths)).rstrip())
    (arguments.out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    (arguments.out / "SHA256SUMS").write_text("\n".join(sums) + "\n")
    print(f"handoff manifest: wrote {arguments.out / 'MANIFEST.txt'} with {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
