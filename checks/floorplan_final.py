#!/usr/bin/env python3
"""Partition utilization at the floorplan with its growth over the later stages, and the channels between the partitions at the top."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    # odb exists only inside OpenROAD's own interpreter
    if os.environ.get("CHECK_IN_OPENROAD"):
        print("FAIL: openroad -python offers no odb module")
        sys.exit(1)
    os.environ["CHECK_IN_OPENROAD"] = "1"
    try:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__, *sys.argv[1:]])
    except OSError as error:
        print(f"FAIL: cannot start openroad: {error}")
        sys.exit(1)

PARTITIONS = ["u_corr_sw", "u_corr_se", "u_corr_ne", "u_corr_nw"]
CHANNELS = [("u_corr_sw", "u_corr_se"), ("u_corr_nw", "u_corr_ne")]

# the floorplan stage sizes the outline with every flop at its scan twin's size
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_ENABLE_PORTS = ["scan_en", "test_mode"]

# names that the flow gives the cells it inserts, tried in this order
NAMED = [
    ("hold buffers", r"hold\d+$"),
    ("clock tree", r"clkbuf_|clkload\d+$|delaybuf_|clkbal_\d+|.*_split\d+_*$"),
    ("repair: port buffers", r"(input|output)\d+$"),
    ("repair: electrical", r"(fanout|wire|load_slew|max_cap|max_length)\d+$|.*_sram_buf_*$"),
    ("repair: setup", r"(rebuffer|split|clone)\d+$"),
]
CAUSES = ["tie cells", "scan-enable buffers", "repair: port buffers", "repair: electrical", "repair: setup",
          "repair: sizing", "clock tree", "hold buffers", "antenna diodes", "netlist cells removed",
          "not told apart"]


class Failure(Exception):
    pass


def block_of(path):
    if not path.is_file():
        raise Failure(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no design")
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def scan_enable_tree(block):
    """Buffers and inverters that the scan enable and test mode ports drive, through buffers and inverters."""
    found = set()
    nets = [block.findBTerm(port).getNet() for port in SCAN_ENABLE_PORTS
            if block.findBTerm(port) is not None and block.findBTerm(port).getNet() is not None]
    ports = len(nets)
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not re.match(r"sg13g2_(buf|inv)_\d+$", inst.getMaster().getName()):
                continue
            if inst.getName() in found:
                continue
            found.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return ports, found


def stage_of(path):
    """Cell areas by instance and the core of one database; fill and decap (CORE SPACER) do not count."""
    db, block = block_of(path)
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    stage = {"path": path, "design": block.getName(), "core": (core.dx() / micron, core.dy() / micron),
             "cells": {}, "macros": 0.0, "twins": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        if master.isBlock():
            stage["macros"] += master.getWidth() * master.getHeight() / micron ** 2
            continue
        sized = master
        if master.getName() in SCAN_TWIN:
            sized = db.findMaster(SCAN_TWIN[master.getName()])
            if sized is None:
                raise Failure(f"{path}: no scan twin {SCAN_TWIN[master.getName()]} in the libraries read")
            stage["twins"] += 1
        stage["cells"][inst.getName()] = (master.getName(), master.getType(),
                                          sized.getWidth() * sized.getHeight() / micron ** 2)
    stage["scan_ports"], stage["scan_enable"] = scan_enable_tree(block)
    odb.dbDatabase.destroy(db)
    if not stage["cells"] or not stage["core"][0] * stage["core"][1]:
        raise Failure(f"{path}: no cells or no core")
    return stage


def utilization_of(stage):
    return (sum(area for _, _, area in stage["cells"].values()) + stage["macros"]) / (stage["core"][0] * stage["core"][1])


def cause_of(name, master, kind, stage):
    if kind == "CORE_ANTENNACELL":
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if name in stage["scan_enable"]:
        return "scan-enable buffers"
    for cause, pattern in NAMED:
        if re.match(pattern, plain(name)):
            return cause
    return "not told apart"


def growth(stages, lines):
    """Area that each stage adds over the one before, by cause; returns {cause: [um2 for each later stage]}."""
    table = {cause: [0.0] * (len(stages) - 1) for cause in CAUSES}
    origin = {name: "netlist cells removed" for name in stages[0]["cells"]}
    unknown = Counter()
    for index, (before, after) in enumerate(zip(stages, stages[1:])):
        for name, (master, kind, area) in after["cells"].items():
            if name in before["cells"]:
                table["repair: sizing"][index] += area - before["cells"][name][2]
                continue
            cause = cause_of(name, master, kind, after)
            origin[name] = cause
            table[cause][index] += area
            if cause == "not told apart":
                unknown[(re.sub(r"\d+", "N", plain(name)), master)] += 1
        for name, (_, _, area) in before["cells"].items():
            if name not in after["cells"]:
                table[origin[name]][index] -= area
    for (pattern, master), count in unknown.most_common(5):
        lines.append(f"  not told apart: {count} x {pattern} ({master})")
    return table


def partition(floorplan, later, target, tolerance, lines):
    stages = [stage_of(path) for path in [floorplan, *later]]
    first = stages[0]
    for stage in stages[1:]:
        if stage["design"] != first["design"]:
            raise Failure(f"{stage['path']} holds {stage['design']}, not {first['design']}")
        if max(abs(a - b) for a, b in zip(stage["core"], first["core"])) > 1e-3:
            raise Failure(f"{stage['path']}: core {stage['core'][0]:.2f} x {stage['core'][1]:.2f} um differs from the floorplan's")
    width, height = first["core"]
    core_area = width * height
    names = [re.sub(r"^\d+_", "", stage["path"].stem) for stage in stages]

    name_width = max(len(name) for name in ["stage", *names]) + 2
    path_width = max(len(str(stage["path"])) for stage in stages) + 2
    lines.append(f"{first['design']}, core {width:.2f} x {height:.2f} um, {core_area:.0f} um2")
    lines.append(f"  {'stage':<{name_width}}{'database':<{path_width}}{'cells um2':>10}{'macros um2':>12}{'utilization':>13}")
    for name, stage in zip(names, stages):
        cells = sum(area for _, _, area in stage["cells"].values())
        lines.append(f"  {name:<{name_width}}{str(stage['path']):<{path_width}}{cells:>10.0f}{stage['macros']:>12.0f}"
                     f"{100 * utilization_of(stage):>12.1f}%")
    for index, (name, stage) in enumerate(zip(names, stages)):
        if stage["twins"]:
            lines.append(f"  {name}: {stage['twins']} flops counted at their scan twins' size")
        if index and not stage["scan_ports"]:
            lines.append(f"  {name}: no scan_en or test_mode port, so scan-enable buffers are not told apart")

    share = utilization_of(first)
    lines.append(f"  utilization at the floorplan {100 * share:.1f}% (target {100 * target:.0f} +/- {100 * tolerance:.0f})")

    if len(stages) > 1:
        notes = []
        table = growth(stages, notes)
        lines.append("")
        lines.append("  growth over the floorplan in um2, by the stage that added it")
        column = max(len(name) for name in names[1:]) + 2
        header = "".join(f"{name:>{column}}" for name in names[1:])
        lines.append(f"  {'cause':<24}{header}{'total':>10}{'points':>8}")
        for cause in CAUSES:
            row = table[cause]
            if cause == "not told apart" or any(abs(value) >= 0.5 for value in row):
                cells = "".join(f"{value:>{column}.0f}" for value in row)
                lines.append(f"  {cause:<24}{cells}{sum(row):>10.0f}{100 * sum(row) / core_area:>8.1f}")
        totals = [sum(table[cause][index] for cause in CAUSES) for index in range(len(stages) - 1)]
        cells = "".join(f"{value:>{column}.0f}" for value in totals)
        lines.append(f"  {'total':<24}{cells}{sum(totals):>10.0f}{100 * sum(totals) / core_area:>8.1f}")
        lines.extend(notes)
        # the causes must account for every square micron between the first and the last database
        spread = sum(area for _, _, area in stages[-1]["cells"].values()) - sum(area for _, _, area in first["cells"].values())
        if abs(spread - sum(totals)) > 1.0:
            raise Failure(f"growth by cause ({sum(totals):.0f} um2) does not add up to the {spread:.0f} um2 of cells added")

    if abs(share - target) > tolerance + 1e-9:
        return (f"partition utilization {100 * share:.1f}% at the floorplan lies outside "
                f"{100 * target:.0f} +/- {100 * tolerance:.0f}%")
    return None


def channels(path, limit, lines):
    db, block = block_of(path)
    micron = block.getDbUnitsPerMicron()
    boxes = {}
    for name in PARTITIONS:
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != "asi_corr":
            raise Failure(f"{path}: no partition {name}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
            raise Failure(f"{path}: {name} is not placed")
        box = inst.getBBox()
        boxes[name] = [value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    lines.append(f"{block.getName()} in {path}")
    odb.dbDatabase.destroy(db)
    for name, box in boxes.items():
        lines.append(f"  {name} ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})")
    problems = []
    for west, east in CHANNELS:
        west_box, east_box = boxes[west], boxes[east]
        width = east_box[0] - west_box[2]
        facing = min(west_box[3], east_box[3]) - max(west_box[1], east_box[1])
        lines.append(f"  channel {west} to {east}: {width:.2f} um wide, {facing:.2f} um long (limit {limit:.0f})")
        if facing <= 0:
            problems.append(f"{west} and {east} do not face each other across a channel")
        elif width < 0:
            problems.append(f"{west} and {east} overlap by {-width:.2f} um")
        elif width > limit + 1e-9:
            problems.append(f"channel {west} to {east} is {width:.2f} um wide, over {limit:.0f} um")
    return "; ".join(problems) or None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corr-floorplan", type=Path, required=True, help="the partition's floorplan database")
    parser.add_argument("--corr-stages", type=Path, nargs="*", default=[], help="later databases, in flow order")
    parser.add_argument("--top-odb", type=Path, required=True)
    parser.add_argument("--target", type=float, default=0.56)
    parser.add_argument("--tolerance", type=float, default=0.03)
    parser.add_argument("--channel-um", type=float, default=40.0)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    # both parts are judged and printed before the verdict
    lines = []
    problems = []
    for judge in (lambda: partition(args.corr_floorplan, args.corr_stages, args.target, args.tolerance, lines),
                  lambda: channels(args.top_odb, args.channel_um, lines)):
        try:
            problem = judge()
        except Failure as failure:
            problem = str(failure)
        if problem:
            problems.append(problem)
    print("\n".join(lines))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    if problems:
        print(f"FAIL: {'; '.join(problems)}")
        sys.exit(1)
    print("PASS: partition utilization at the floorplan and channels")


if __name__ == "__main__":
    main()
