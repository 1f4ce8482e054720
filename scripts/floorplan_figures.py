#!/usr/bin/env python3
"""Floorplan figures of a level"""

import fnmatch
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROW = 0.27
WIDTH_STEP = 0.432
PLACE_GRID = 0.192
TOP_EAST_STRIP = 5.0
BUMP_STEP = 25.0
BUMP_PAD = 16.0
HOLD_BUFFER = re.compile(r"^hold\d+$")

PARTITION_PINS = [
    ("test", ["scan_en", "scan_in*", "scan_out*", "test_mode"]),
    ("configuration", ["config_address*", "config_data*", "config_valid"]),
    ("clocks and resets", ["core_clk", "core_restart_n", "core_rst_n", "playout_strobe",
                           "sample_clk", "sample_restart_n", "sample_rst_n"]),
    ("spectrum", ["spectrum_*"]),
    ("receive", ["rx_i*", "rx_q*", "rx_valid"]),
]
TOP_CLOCKS = ["core_clk", "sample_clk", "core_rst_n", "sample_rst_n"]
TOP_PINS = [
    ("tx_valid, tx0_*", ["tx_valid", "tx0_*"]),
    ("tx1_*", ["tx1_*"]),
    ("clocks, resets, tx2_*", TOP_CLOCKS + ["tx2_*"]),
    ("tx3_*", ["tx3_*"]),
    ("s_axis_*", ["s_axis_*"]),
    ("test", ["scan_en", "scan_in*", "scan_out*", "test_mode"]),
]

# Name the row's channels by the macros on either side
PARTITION_GAPS = {
    ("coefficient bank 0 set B", "coefficient bank 1 set A"): "channel 1",
    ("coefficient bank 1 set B", "coefficient bank 2 set A"): "bank-select channel",
    ("coefficient bank 2 set B", "coefficient bank 3 set A"): "channel 3",
    ("coefficient bank 3 set B", "inverse stage 6 delay"): "inverse region",
    ("inverse stages 7 and 8 delay", "inverse stage 9 delay"): "inverse channel",
    ("overlap memory 0", "overlap memory 1"): "overlap channel",
}
FIXED_CHANNELS = ["channel 1", "bank-select channel", "channel 3", "inverse channel", "overlap channel"]


class FigureError(Exception):
    pass


def say(text):
    print(f"floorplan_figures: {text}", flush=True)


def um(value):
    return f"{value:.3f}"


def dictionary_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def plain_name(name):
    return name.replace("\\", "").replace("[", "_").replace("]", "_")


class Level:
    def __init__(self, block):
        self.block = block
        self.units = block.getDbUnitsPerMicron()

    def microns(self, value):
        return value / self.units

    def box(self, rect):
        return tuple(self.microns(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def die(self):
        return self.box(self.block.getDieArea())

    def core(self):
        return self.box(self.block.getCoreArea())

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]


# ---------------------------------------------------------------------------
# shared figures

def print_outline(level, name):
    die = level.die()
    core = level.core()
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    if die_width <= 0 or core_width <= 0:
        raise FigureError(f"{name} has no die or core outline")
    say(f"{name} die: {um(die_width)} x {um(die_height)} at ({um(die[0])}, {um(die[1])}), "
        f"aspect {die_width / die_height:.3f}:1, {die_height / ROW:.2f} rows of {ROW} um, "
        f"width {die_width / WIDTH_STEP:.2f} steps of {WIDTH_STEP} um")
    say(f"{name} core: {um(core_width)} x {um(core_height)} at ({um(core[0])}, {um(core[1])}) to "
        f"({um(core[2])}, {um(core[3])}), {core_height / ROW:.2f} rows, "
        f"width {core_width / WIDTH_STEP:.2f} steps of {WIDTH_STEP} um")
    return die, core


def pin_side(level, inst):
    """Edge of a macro that holds its signal pins, by the nearest edge of each pin."""
    bounds = level.box(inst.getBBox())
    votes = Counter()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = level.box(iterm.getBBox())
        centre_x = (shape[0] + shape[2]) / 2
        centre_y = (shape[1] + shape[3]) / 2
        distances = {"west": centre_x - bounds[0], "east": bounds[2] - centre_x,
                     "south": centre_y - bounds[1], "north": bounds[3] - centre_y}
        votes[min(distances, key=distances.get)] += 1
    if not votes:
        raise FigureError(f"{inst.getName()} has no signal pins")
    return votes.most_common(1)[0][0]


def bterm_pins(level):
    """Centre, layer and edge of every placed signal port."""
    die = level.die()
    pins = {}
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise FigureError(f"port {bterm.getName()} has no pin shape")
        shape = level.box(boxes[0])
        centre = ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        edge = min(distances, key=distances.get)
        pins[bterm.getName()] = {"centre": centre, "layer": boxes[0].getTechLayer().getName(), "edge": edge,
                                 "bterm": bterm}
    if not pins:
        raise FigureError("the database has no placed ports")
    return pins


def select_pins(pins, patterns):
    names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not names:
        raise FigureError(f"no port matches {', '.join(patterns)}")
    return sorted(names, key=dictionary_key)


def along(pin):
    return pin["centre"][1] if pin["edge"] in ("west", "east") else pin["centre"][0]


def describe_pitch(positions):
    ordered = sorted(positions)
    steps = sorted({round(b - a, 3) for a, b in zip(ordered, ordered[1:])})
    if not steps:
        return "one pin"
    if len(steps) == 1:
        return f"pitch {um(steps[0])}"
    return f"pitch {um(steps[0])} to {um(steps[-1])}"


def print_pin_group(pins, label, patterns):
    names = select_pins(pins, patterns)
    edges = sorted({pins[name]["edge"] for name in names})
    layers = sorted({pins[name]["layer"] for name in names})
    positions = [along(pins[name]) for name in names]
    axis = "y" if edges[0] in ("west", "east") else "x"
    say(f"pins {label}: {len(names)} on {'/'.join(edges)} {'/'.join(layers)}, {axis} {um(min(positions))} to "
        f"{um(max(positions))}, {describe_pitch(positions)}")
    return names


def print_utilization(level):
    # Sort the instances as the target check does
    areas = Counter()
    counts = Counter()
    for inst in level.block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind_of_master = master.getType()
        if master.isBlock():
            kind = "macro"
        elif kind_of_master == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            kind = "tap"
        elif kind_of_master in ("CORE_SPACER", "CORE_ANTENNACELL") or kind_of_master.startswith("ENDCAP") \
                or name.startswith(("FILLER", "DECAP")):
            kind = "fill"
        else:
            kind = "cell"
        counts[kind] += 1
        areas[kind] += level.microns(master.getWidth()) * level.microns(master.getHeight())
    if counts["cell"] == 0:
        raise FigureError("the database has no standard cells")
    core = level.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    say(f"area: cells {areas['cell']:.1f} um2 ({counts['cell']}), taps and endcaps {areas['tap']:.1f} um2 "
        f"({counts['tap']}), fill and decap {areas['fill']:.1f} um2 ({counts['fill']}, left out), "
        f"macros {areas['macro']:.1f} um2 ({counts['macro']}), core {core_area:.1f} um2")
    whole = (areas["cell"] + areas["tap"] + areas["macro"]) / core_area
    free = (areas["cell"] + areas["tap"]) / (core_area - areas["macro"])
    say(f"utilization, cells, taps and macros over the core (the target check's): {100 * whole:.3f}%")
    say(f"utilization, cells and taps over the core less the macros: {100 * free:.3f}%")

    # Count the hold repair's buffers by their instance names
    hold = [inst for inst in level.block.getInsts() if HOLD_BUFFER.match(inst.getName().split("/")[-1])]
    hold_area = sum(level.microns(inst.getMaster().getWidth()) * level.microns(inst.getMaster().getHeight())
                    for inst in hold)
    say(f"hold buffers (instances named hold<N>): {len(hold)}, {hold_area:.1f} um2")


# ---------------------------------------------------------------------------
# partition

def partition_roles(level):
    """Name each macro of the partition as the macro placement does."""
    roles = {}
    found = Counter()
    for inst in level.macros():
        master = inst.getMaster().getName()
        name = inst.getName()
        lowered = name.lower()
        if master == "fakeram_256x64" and "coefficient" in lowered:
            indices = re.findall(r"\[(\d+)\\?\]", name)
            if not indices or int(indices[-1]) > 7:
                raise FigureError(f"no bank index in {name}")
            index = int(indices[-1])
            role = f"coefficient bank {index % 4} set {'B' if index >= 4 else 'A'}"
            found["coefficient"] += 1
        elif master == "fakeram_32x46" and "inverse" in lowered:
            role = "inverse stage 6 delay"
            found["stage 6"] += 1
        elif master == "fakeram7_256x32" and "inverse" in lowered:
            if re.search(r"stage_?9[^0-9]", name):
                role = "inverse stage 9 delay"
                found["stage 9"] += 1
            else:
                role = "inverse stages 7 and 8 delay"
                found["stages 7 and 8"] += 1
        elif master == "fakeram7_256x32" and "overlap" in lowered:
            role = "overlap"
            found["overlap"] += 1
        else:
            raise FigureError(f"macro {name} ({master}) has no place in the partition's row")
        roles[name] = role
    overlap = sorted((name for name, role in roles.items() if role == "overlap"), key=dictionary_key)
    for number, name in enumerate(overlap):
        roles[name] = f"overlap memory {number}"
    expected = {"coefficient": 8, "stage 6": 1, "stage 9": 1, "stages 7 and 8": 1, "overlap": 2}
    if dict(found) != expected:
        raise FigureError(f"partition macros {dict(found)}, expected {expected}")
    if len(set(roles.values())) != len(roles):
        raise FigureError(f"two macros share a role: {sorted(roles.values())}")
    return roles


def partition_figures(level):
    die, core = print_outline(level, "partition")
    roles = partition_roles(level)
    row = sorted(level.macros(), key=lambda inst: level.box(inst.getBBox())[0])

    # Walk the macro row west to east
    bottoms = {round(level.box(inst.getBBox())[1], 3) for inst in row}
    tops = {round(level.box(inst.getBBox())[3], 3) for inst in row}
    say(f"macro row: {len(row)} macros, lower edge y {', '.join(um(y) for y in sorted(bottoms))}, "
        f"{um(max(bottoms) - core[1])} above the core edge")
    gaps = []
    previous_name, previous_x = "core west edge", core[0]
    for inst in row:
        bounds = level.box(inst.getBBox())
        gaps.append((previous_name, roles[inst.getName()], previous_x, bounds[0]))
        previous_name, previous_x = roles[inst.getName()], bounds[2]
    gaps.append((previous_name, "core east edge", previous_x, core[2]))
    gap_names = {}
    for west, east, x0, x1 in gaps:
        if x1 - x0 < -1e-6:
            raise FigureError(f"{west} and {east} overlap by {um(x0 - x1)} um")
        if west == "core west edge":
            gap_names[(west, east)] = "west region"
        elif east == "core east edge":
            gap_names[(west, east)] = "east of the row"
        elif x1 - x0 > 1e-6:
            gap_names[(west, east)] = PARTITION_GAPS.get((west, east), f"gap between {west} and {east}")

    # Print each macro and what its pins face
    for inst in row:
        bounds = level.box(inst.getBBox())
        side = pin_side(level, inst)
        faces = "a macro"
        for west, east, x0, x1 in gaps:
            if side == "west" and east == roles[inst.getName()] and (west, east) in gap_names:
                faces = gap_names[(west, east)]
            if side == "east" and west == roles[inst.getName()] and (west, east) in gap_names:
                faces = gap_names[(west, east)]
        say(f"macro x {um(bounds[0])} y {um(bounds[1])} {inst.getOrient()} {inst.getMaster().getName()} "
            f"{roles[inst.getName()]}, pins {side} facing {faces} ({inst.getName()})")

    # Measure the regions and channels
    widths = {}
    for west, east, x0, x1 in gaps:
        if (west, east) in gap_names:
            name = gap_names[(west, east)]
            widths[name] = x1 - x0
            say(f"{name}: x {um(x0)} to {um(x1)}, width {um(x1 - x0)}")
    for name in FIXED_CHANNELS + ["west region", "inverse region"]:
        if name not in widths:
            raise FigureError(f"the row has no {name}")
    macro_width = sum(level.box(inst.getBBox())[2] - level.box(inst.getBBox())[0] for inst in row)
    taken = macro_width + sum(widths[name] for name in FIXED_CHANNELS)
    say(f"row sum: macros {um(macro_width)} and fixed channels {um(taken - macro_width)} take {um(taken)} of "
        f"{um(core[2] - core[0])}, leaving {um(core[2] - core[0] - taken)}")

    # Measure the bank select's reach
    select = next(x for west, east, x0, x1 in gaps for x in [(x0 + x1) / 2]
                  if gap_names.get((west, east)) == "bank-select channel")
    coefficient = [inst for inst in row if roles[inst.getName()].startswith("coefficient")]
    reaches = []
    for inst in (coefficient[0], coefficient[-1]):
        bounds = level.box(inst.getBBox())
        edge = bounds[0] if pin_side(level, inst) == "west" else bounds[2]
        reaches.append(abs(edge - select))
    say(f"bank-select channel middle x {um(select)}, {um(reaches[0])} and {um(reaches[1])} from the pin "
        f"edges of the outermost coefficient macros")

    # Measure the rows above the macros and beside them
    row_boxes = [level.box(item.getBBox()) for item in level.block.getRows()]
    if not row_boxes:
        raise FigureError("the partition has no rows")
    top = max(tops)
    full = [box for box in row_boxes if box[2] - box[0] >= core[2] - core[0] - 1e-6]
    say(f"above the macro row: {um(core[3] - top)} of core, {len(full)} full-width rows "
        f"({um(len(full) * ROW)}) from y {um(min((box[1] for box in full), default=0))}")
    for west, east, x0, x1 in gaps:
        name = gap_names.get((west, east))
        if not name or west == "core west edge" or east == "core east edge":
            continue
        inside = [box[2] - box[0] for box in row_boxes
                  if box[0] >= x0 - 1e-6 and box[2] <= x1 + 1e-6 and box[3] <= top + 1e-6]
        if inside:
            say(f"rows in {name}: {len(inside)} beside the macros, {um(min(inside))} to {um(max(inside))} long")
        else:
            say(f"rows in {name}: none beside the macros")

    # Read the pin bands
    pins = bterm_pins(level)
    for label, patterns in PARTITION_PINS:
        print_pin_group(pins, label, patterns)
    for edge in ("west", "east"):
        names = [name for name in pins if pins[name]["edge"] == edge]
        positions = sorted(along(pins[name]) for name in names)
        if not positions:
            raise FigureError(f"no pins on the {edge} edge")
        say(f"pins {edge} edge: {len(positions)}, y {um(positions[0])} to {um(positions[-1])}, "
            f"{describe_pitch(positions)}")
    west = sorted(along(pins[name]) for name in pins if pins[name]["edge"] == "west")
    say(f"pins west spread: {um(die[3] - die[1] - 2.0)} / {len(west) - 1} = "
        f"{(die[3] - die[1] - 2.0) / (len(west) - 1):.4f} um")
    east = sorted(along(pins[name]) for name in pins if pins[name]["edge"] == "east")
    say(f"pins east: first pin {um(east[0] - top)} above the macro row")
    others = sorted({pins[name]["edge"] for name in pins} - {"west", "east"})
    if others:
        raise FigureError(f"partition pins on the {', '.join(others)} edge")

    print_utilization(level)


# ---------------------------------------------------------------------------
# top

def top_roles(level):
    """Name each memory of the top as the macro placement does."""
    def find(master, pattern):
        found = [inst for inst in level.macros() if inst.getMaster().getName() == master
                 and re.search(pattern, plain_name(inst.getName()), re.IGNORECASE)]
        return sorted(found, key=lambda inst: dictionary_key(inst.getName()))

    def stage(insts, number):
        for inst in insts:
            if re.search(rf"stage_?{number}[^0-9]", plain_name(inst.getName()), re.IGNORECASE):
                return inst
        raise FigureError(f"no stage {number} delay among {[inst.getName() for inst in insts]}")

    inputs = find("fakeram_256x64", "input")
    wide = [inst for inst in find("fakeram_256x64", ".") if inst not in inputs]
    stage3 = find("fakeram7_128x64", ".")
    regfiles = find("fakeregfile_64x64", ".")
    stage6 = find("fakeregfile_32x46", ".")
    partitions = sorted((inst for inst in level.macros() if inst.getMaster().getName() == "fce_rx"),
                        key=lambda inst: dictionary_key(inst.getName()))
    counts = [len(inputs), len(wide), len(stage3), len(regfiles), len(stage6), len(partitions)]
    if counts != [4, 3, 1, 2, 1, 4]:
        raise FigureError(f"top macros: {counts} input buffers, stage 1 and 2, stage 3, stages 4 and 5, "
                          f"stage 6, partitions; expected [4, 3, 1, 2, 1, 4]")
    roles = {}
    for number, inst in enumerate(inputs):
        roles[inst.getName()] = f"input buffer {number}"
    stage2 = stage(wide, 2)
    roles[stage2.getName()] = "stage 2"
    for inst in wide:
        if inst.getName() != stage2.getName():
            roles[inst.getName()] = "stage 1"
    roles[stage3[0].getName()] = "stage 3"
    stage4 = stage(regfiles, 4)
    roles[stage4.getName()] = "stage 4"
    for inst in regfiles:
        if inst.getName() != stage4.getName():
            roles[inst.getName()] = "stage 5"
    roles[stage6[0].getName()] = "stage 6"
    return roles, inputs, partitions


def top_figures(level):
    die, core = print_outline(level, "top")
    roles, inputs, partitions = top_roles(level)

    # Read the partition stack north to south
    stack = sorted(partitions, key=lambda inst: -level.box(inst.getBBox())[1])
    if [inst.getName() for inst in stack] != [inst.getName() for inst in partitions]:
        say("note: the partitions do not stand in name order from north to south")
    boxes = [level.box(inst.getBBox()) for inst in stack]
    width = boxes[0][2] - boxes[0][0]
    for inst, bounds in zip(stack, boxes):
        say(f"partition {inst.getName()}: x {um(bounds[0])} y {um(bounds[1])} {inst.getOrient()}, "
            f"{um(bounds[2] - bounds[0])} x {um(bounds[3] - bounds[1])}")
    pitches = [upper[1] - lower[1] for upper, lower in zip(boxes, boxes[1:])]
    channels = [upper[1] - lower[3] for upper, lower in zip(boxes, boxes[1:])]
    say(f"partition pitch {', '.join(um(p) for p in pitches)}, channels {', '.join(um(c) for c in channels)}")
    say(f"stack: {um(boxes[0][3] - boxes[-1][1])} high in a core {um(core[3] - core[1])} high, "
        f"{um(boxes[-1][1] - die[1])} south of {stack[-1].getName()} and {um(die[3] - boxes[0][3])} north of "
        f"{stack[0].getName()} to the die edges")
    east = min(bounds[0] for bounds in boxes)
    say(f"stack x: die width less {TOP_EAST_STRIP:g} um and the partition {um(die[2] - TOP_EAST_STRIP - width)}, "
        f"placed at {um(east)} ({east / PLACE_GRID:.2f} steps of {PLACE_GRID} um)")
    say(f"east strip: {um(die[2] - max(bounds[2] for bounds in boxes))}")
    say(f"west strip: {um(east - core[0])} ({(east - core[0]) / WIDTH_STEP:.2f} steps of {WIDTH_STEP} um)")

    # Read the west strip's two columns
    memories = [inst for inst in level.macros() if inst.getName() in roles]
    columns = {}
    for inst in memories:
        columns.setdefault(round(level.box(inst.getBBox())[0], 3), []).append(inst)
    if len(columns) != 2:
        raise FigureError(f"the top's memories stand in {len(columns)} columns, expected 2")
    west_x, second_x = sorted(columns)
    for x in (west_x, second_x):
        column = sorted(columns[x], key=lambda inst: -level.box(inst.getBBox())[1])
        label = "west" if x == west_x else "second"
        for inst in column:
            bounds = level.box(inst.getBBox())
            say(f"macro {label} column x {um(bounds[0])} y {um(bounds[1])} {inst.getOrient()} "
                f"{inst.getMaster().getName()} {roles[inst.getName()]}, pins {pin_side(level, inst)} "
                f"({inst.getName()})")
        gaps = [level.box(upper.getBBox())[1] - level.box(lower.getBBox())[3] for upper, lower in zip(column, column[1:])]
        say(f"{label} column: gaps {', '.join(um(gap) for gap in gaps)}, top {um(core[3] - level.box(column[0].getBBox())[3])} "
            f"below the core top, bottom {um(level.box(column[-1].getBBox())[1] - core[1])} above the core bottom")
    west_right = max(level.box(inst.getBBox())[2] for inst in columns[west_x])
    second_right = max(level.box(inst.getBBox())[2] for inst in columns[second_x])
    say(f"logic channel between the columns: {um(second_x - west_right)}")
    say(f"rows east of the second column: {um(east - second_right)}")

    # Read the top pins
    pins = bterm_pins(level)
    for label, patterns in TOP_PINS:
        print_pin_group(pins, label, patterns)
    clocks = [along(pins[name]) for name in select_pins(pins, TOP_CLOCKS)]
    stream2 = [along(pins[name]) for name in select_pins(pins, ["tx2_*"])]
    say(f"pins clocks and resets: y {um(min(clocks))} to {um(max(clocks))}, "
        f"{'north' if min(clocks) > max(stream2) else 'not north'} of tx2_*")

    # Hold the input buffers against their streams
    for number, inst in enumerate(inputs):
        bounds = level.box(inst.getBBox())
        stream = [along(pins[name]) for name in select_pins(pins, [f"tx{number}_*"])]
        line = f"input buffer {number}: top {um(min(stream) - bounds[3])} below the lowest tx{number} pin"
        if number < 3:
            below = [along(pins[name]) for name in select_pins(pins, [f"tx{number + 1}_*"])]
            line += f", highest tx{number + 1} pin {um(bounds[1] - max(below))} below it"
        say(line)

    # Hold the receive pins against their partitions
    for number, inst in enumerate(partitions):
        names = select_pins(pins, [f"rx{number}_*"])
        bottom = level.box(inst.getBBox())[1]
        offsets = [along(pins[name]) - bottom for name in names]
        # Match rx<r>_i[k] with pin rx_i[k] of its partition, since a port buffer stands between them
        level_with = 0
        for name in names:
            iterm = inst.findITerm("rx_" + name[len(f"rx{number}_"):])
            if iterm is None:
                raise FigureError(f"{inst.getName()} has no pin for {name}")
            shape = level.box(iterm.getBBox())
            if abs((shape[1] + shape[3]) / 2 - along(pins[name])) < 0.0005:
                level_with += 1
        say(f"pins rx{number}_*: {len(names)} on {pins[names[0]]['edge']} {pins[names[0]]['layer']}, "
            f"{um(min(offsets))} to {um(max(offsets))} above {inst.getName()}, {level_with} level with "
            f"the partition pin of the same name")

    # Lay the bump lattice as the bump script does
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    columns_count = int((die_width - BUMP_PAD) / BUMP_STEP) + 1
    rows_count = int((die_height - BUMP_PAD) / BUMP_STEP) + 1
    say(f"bumps: {columns_count} x {rows_count}, centred at x = "
        f"{um((die_width - BUMP_STEP * (columns_count - 1)) / 2)} + {BUMP_STEP:g} i and y = "
        f"{um((die_height - BUMP_STEP * (rows_count - 1)) / 2)} + {BUMP_STEP:g} j")

    print_utilization(level)


# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        say("usage: floorplan_figures.py LEVEL.odb")
        sys.exit(2)
    path = Path(sys.argv[1]).resolve()
    if not path.is_file():
        say(f"FAIL {path} is missing")
        sys.exit(1)

    # Run again under OpenROAD, whose Python holds the database module
    try:
        import odb
    except ImportError:
        command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   str(Path(__file__).resolve()), str(path)]
        say(f"running {' '.join(command)}")
        try:
            os.execvp(command[0], command)
        except OSError as error:
            say(f"FAIL openroad cannot run: {error}")
            sys.exit(1)

    say(f"reading {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, str(path))
    chip = database.getChip() if database is not None else None
    block = chip.getBlock() if chip is not None else None
    if block is None:
        say(f"FAIL {path} holds no block")
        sys.exit(1)
    say(f"block {block.getName()}, {block.getDbUnitsPerMicron()} units a micron")
    try:
        if block.getName() == "fce_rx":
            partition_figures(Level(block))
        elif block.getName() == "fce_top":
            top_figures(Level(block))
        else:
            raise FigureError(f"block {block.getName()} is neither fce_rx nor fce_top")
    except FigureError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    say("done")


if __name__ == "__main__":
    main()
