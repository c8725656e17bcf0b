#!/usr/bin/env python3
"""Holds a placed level (its DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
GROUPS = ["utilization", "keepouts", "macros", "pins", "layers", "scan", "channels"]
LEVEL_GROUPS = {"corr": set(GROUPS) - {"channels"}, "top": set(GROUPS) - {"utilization"}}

# which edge of the placed macro the LEF's south edge becomes, by DEF orientation
SOUTH_EDGE_TO = {"N": "S", "S": "N", "W": "E", "E": "W", "FN": "S", "FS": "N", "FW": "W", "FE": "E"}
QUARTER_TURNED = {"W", "E", "FW", "FE"}


class Failure(Exception):
    pass


def settings(level):
    """The 'set NAME VALUE' lines of the level's flow configuration."""
    found = {}
    for line in (ROOT / f"flow/{level}/config.tcl").read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.+)$", line.strip())
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            found[match.group(1)] = value
    return found


def lef_masters(paths):
    """name: (width, height, class, pin edge) from LEF files; the pin edge is where the signal pins lie in R0."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            width, height = float(size.group(1)), float(size.group(2))
            lows = []
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                if rect:
                    lows.append(float(rect.group(2)))
            edge = "S" if lows and max(lows) < 1.0 else None
            masters[name] = (width, height, " ".join(kind.group(1).split()) if kind else "", edge)
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure(f"{path}: no UNITS")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise Failure(f"{path}: no DIEAREA")
    design["die"] = [int(value) / dbu for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)
    site_height = 3.78
    if not rows:
        raise Failure(f"{path}: no ROW")
    design["core"] = [min(int(x) for x, _, _, _ in rows) / dbu, min(int(y) for _, y, _, _ in rows) / dbu,
                      max(int(x) + int(count) * int(step) for x, _, count, step in rows) / dbu,
                      max(int(y) for _, y, _, _ in rows) / dbu + site_height]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()] if match else None

    components = section("COMPONENTS")
    if components is None:
        raise Failure(f"{path}: no COMPONENTS")
    for statement in components:
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)) if place else None
        design["components"][match.group(1).replace("\\", "")] = (match.group(2), location)

    for statement in section("PINS") or []:
        name = re.match(r"- (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if place:
                    px, py = int(place.group(1)), int(place.group(2))
                    shapes.append((layer, (px + int(x0)) / dbu, (py + int(y0)) / dbu,
                                   (px + int(x1)) / dbu, (py + int(y1)) / dbu))
        design["pins"][name] = (use.group(1) if use else "SIGNAL", shapes)

    for statement in section("BLOCKAGES") or []:
        if statement.startswith("- PLACEMENT"):
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append([int(value) / dbu for value in rect])

    for statement in section("NETS") or []:
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        design["nets"][match.group(1).replace("\\", "")] = [
            (owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return design


def placed_box(master, location):
    width, height = master[0], master[1]
    x, y, orientation = location
    if orientation in QUARTER_TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# roles by the names that the flow gives the cells it inserts
CHANNEL_ROLES = [("H-tree", r"htree_"), ("clock tree", r"clkbuf_|clkload\d+$|delaybuf_|clkbal_\d+|.*_split\d+_*$"),
                 ("hold", r"hold\d+$"), ("port", r"(input|output)\d+$"),
                 ("repair", r"(fanout|wire|load_slew|max_cap|max_length|rebuffer|split|clone)\d+$|.*_sram_buf_*$")]


def channel_kind(name, master, kind):
    if kind in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"):
        return f"physical only ({master})"
    function = re.match(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$", master)
    if not function:
        return f"logic ({master})"
    cell = {"b": "buffer", "i": "inverter", "d": "delay cell"}[function.group(1)[0]]
    role = next((role for role, pattern in CHANNEL_ROLES if re.match(pattern, name)), "netlist")
    return f"{cell}, {role}"


class Check:
    def __init__(self, level, design, masters, config):
        self.level = level
        self.design = design
        self.masters = masters
        self.config = config
        self.lines = []

    def note(self, text):
        self.lines.append(text)

    def macros(self):
        found = {}
        for name, (master, location) in self.design["components"].items():
            if master in self.masters and self.masters[master][2] == "BLOCK":
                if location is None:
                    raise Failure(f"macro {name} is not placed")
                found[name] = (master, location, placed_box(self.masters[master], location))
        return found

    def find_macro(self, pattern):
        hits = [name for name in self.macros() if fnmatch.fnmatch(name, pattern)]
        if len(hits) != 1:
            raise Failure(f"expected one macro matching {pattern}, found {len(hits)}")
        return hits[0]

    def pin_side(self, name):
        master, location, _ = self.macros()[name]
        edge = self.masters[master][3]
        if edge != "S":
            raise Failure(f"{master}: signal pins not on one edge of the LEF")
        return SOUTH_EDGE_TO[location[2]]

    # cells and macros over the core, as the plan states utilization
    def check_utilization(self):
        x0, y0, x1, y1 = self.design["core"]
        used = 0.0
        counted = 0
        for name, (master, location) in self.design["components"].items():
            if master not in self.masters:
                raise Failure(f"no LEF size for {master} ({name})")
            width, height, kind, _ = self.masters[master]
            used += width * height
            if kind != "BLOCK":
                counted += 1
        core = (x1 - x0) * (y1 - y0)
        if not counted or core <= 0:
            raise Failure("no cells or no core area")
        utilization = used / core
        target = float(self.config["target_utilization"])
        tolerance = float(self.config["utilization_tolerance"])
        self.note(f"utilization {100 * utilization:.1f}% of {core:.0f} um2 core ({counted} cells and the macros, "
                  f"target {100 * target:.0f} +/- {100 * tolerance:.0f})")
        if abs(utilization - target) > tolerance:
            raise Failure(f"utilization {100 * utilization:.1f}% outside {100 * target:.0f} +/- {100 * tolerance:.0f}%")

    # a placement keep-out beside every macro side that faces the core, wider on the pin side
    def check_keepouts(self):
        die = self.design["core"]
        pin_halo = float(self.config["halo_pin_side"])
        free_halo = float(self.config["halo_free_side"])
        for name, (master, _, _) in self.macros().items():
            if self.level == "top" and master not in SRAMS:
                continue
            box = self.macros()[name][2]
            side = self.pin_side(name)
            for edge in "NESW":
                on_core_edge = {"S": box[1] <= die[1], "N": box[3] >= die[3],
                                "W": box[0] <= die[0], "E": box[2] >= die[2]}[edge]
                if on_core_edge:
                    continue
                need = pin_halo if edge == side else free_halo
                if self.keepout_depth(box, edge) + 1e-6 < min(need, self.room(box, edge)):
                    raise Failure(f"macro {name}: keep-out on its {edge} side is under {need:g} um")
            self.note(f"keep-outs around {name}, pins {side}")

    def room(self, box, edge):
        """Distance from a macro side to the next macro or the core edge."""
        die = self.design["core"]
        limit = {"N": die[3] - box[3], "S": box[1] - die[1], "E": die[2] - box[2], "W": box[0] - die[0]}[edge]
        for _, _, other in self.macros().values():
            if other == box:
                continue
            overlap_x = other[0] < box[2] and box[0] < other[2]
            overlap_y = other[1] < box[3] and box[1] < other[3]
            if edge == "N" and overlap_x and other[1] >= box[3]:
                limit = min(limit, other[1] - box[3])
            if edge == "S" and overlap_x and other[3] <= box[1]:
                limit = min(limit, box[1] - other[3])
            if edge == "E" and overlap_y and other[0] >= box[2]:
                limit = min(limit, other[0] - box[2])
            if edge == "W" and overlap_y and other[2] <= box[0]:
                limit = min(limit, box[0] - other[2])
        return limit

    def keepout_depth(self, box, edge):
        """How far blockages reach out from one side of a macro along its whole length."""
        depth = 0.0
        for blockage in self.design["blockages"]:
            bx0, by0, bx1, by1 = blockage
            if edge in "NS":
                if bx0 > box[0] + 1e-6 or bx1 < box[2] - 1e-6:
                    continue
                if edge == "N" and by0 <= box[3] + 1e-6 and by1 > box[3]:
                    depth = max(depth, by1 - box[3])
                if edge == "S" and by1 >= box[1] - 1e-6 and by0 < box[1]:
                    depth = max(depth, box[1] - by0)
            else:
                if by0 > box[1] + 1e-6 or by1 < box[3] - 1e-6:
                    continue
                if edge == "E" and bx0 <= box[2] + 1e-6 and bx1 > box[2]:
                    depth = max(depth, bx1 - box[2])
                if edge == "W" and bx1 >= box[0] - 1e-6 and bx0 < box[0]:
                    depth = max(depth, box[0] - bx0)
        return depth

    def check_macros(self):
        if self.level == "corr":
            self.check_partition_macros()
        else:
            self.check_top_macros()

    def check_partition_macros(self):
        die = self.design["core"]
        # pattern, pin side, core edges touched
        plan = [("*u_code0*", "N", "SW"), ("*u_code1*", "E", "W"), ("*u_store*", "W", "SE")]
        for pattern, side, edges in plan:
            name = self.find_macro(pattern)
            box = self.macros()[name][2]
            if self.pin_side(name) != side:
                raise Failure(f"macro {name}: pins face {self.pin_side(name)}, planned {side}")
            touches = {"S": abs(box[1] - die[1]) < 0.01, "N": abs(box[3] - die[3]) < 0.01,
                       "W": abs(box[0] - die[0]) < 0.01, "E": abs(box[2] - die[2]) < 0.01}
            for edge in edges:
                if not touches[edge]:
                    raise Failure(f"macro {name} is not flush with the core's {edge} edge")
            self.note(f"macro {name} {self.macros()[name][1][2]} at ({box[0]:.2f} {box[1]:.2f}), pins {side}")
        width, height = die[2] - die[0], die[3] - die[1]
        if max(width, height) > 1.1 * min(width, height):
            raise Failure(f"outline {width:.0f} x {height:.0f} um is not near square")

    def partitions(self):
        found = {}
        for name in ("u_corr_sw", "u_corr_se", "u_corr_nw", "u_corr_ne"):
            hits = [macro for macro in self.macros() if macro == name or macro.endswith("." + name)]
            if len(hits) != 1:
                raise Failure(f"expected one partition {name}, found {len(hits)}")
            found[name] = self.macros()[hits[0]]
        return found

    def spine(self):
        boxes = {name: box for name, (_, _, box) in self.partitions().items()}
        bottom = max(boxes["u_corr_sw"][3], boxes["u_corr_se"][3])
        top = min(boxes["u_corr_nw"][1], boxes["u_corr_ne"][1])
        if top <= bottom:
            raise Failure(f"no spine between the partitions ({bottom:.2f} to {top:.2f} um)")
        return bottom, top

    def check_top_macros(self):
        die = self.design["die"]
        centre_x = (die[0] + die[2]) / 2
        centre_y = (die[1] + die[3]) / 2
        plan = {"u_corr_sw": ("N", "W", "S"), "u_corr_se": ("FN", "E", "S"),
                "u_corr_nw": ("FS", "W", "N"), "u_corr_ne": ("S", "E", "N")}
        boxes = {}
        for name, (_, location, box) in self.partitions().items():
            orientation, east_west, north_south = plan[name]
            if location[2] != orientation:
                raise Failure(f"partition {name} is {location[2]}, planned {orientation}")
            if (box[2] <= centre_x) != (east_west == "W") or (box[3] <= centre_y) != (north_south == "S"):
                raise Failure(f"partition {name} is not in its quadrant")
            boxes[name] = box
            self.note(f"partition {name} {orientation} at ({box[0]:.2f} {box[1]:.2f})")
        spine = self.spine()
        width = die[2] - die[0]
        # pattern, pin side, end of the spine
        plan = [("*u_snapshot0*", "E", "W"), ("*u_snapshot1*", "W", "W"), ("*u_snapshot2*", "E", "W"),
                ("*u_snapshot3*", "W", "W"), ("*u_hyp_table*", "N", "E"), ("*u_pred_table*", "S", "E")]
        for pattern, side, end in plan:
            name = self.find_macro(pattern)
            box = self.macros()[name][2]
            if self.pin_side(name) != side:
                raise Failure(f"macro {name}: pins face {self.pin_side(name)}, planned {side}")
            if box[1] < spine[0] or box[3] > spine[1]:
                raise Failure(f"macro {name} is outside the spine")
            if (end == "W" and box[2] > die[0] + width / 3) or (end == "E" and box[0] < die[2] - width / 3):
                raise Failure(f"macro {name} is not at the {end} end of the spine")
            self.note(f"macro {name} {self.macros()[name][1][2]} at ({box[0]:.2f} {box[1]:.2f}), pins {side}")
        for west, east in (("u_corr_sw", "u_corr_se"), ("u_corr_nw", "u_corr_ne")):
            channel = boxes[east][0] - boxes[west][2]
            if not 0 <= channel <= 40.0 + 1e-6:
                raise Failure(f"channel between {west} and {east} is {channel:.2f} um")
            self.note(f"channel {west} to {east}: {channel:.2f} um")

    def port_names(self, patterns):
        names = [name for name, (use, _) in self.design["pins"].items() if use == "SIGNAL"]
        return sorted({name for name in names for pattern in patterns.split() if fnmatch.fnmatch(name, pattern)})

    def pin_box(self, name):
        shapes = self.design["pins"][name][1]
        if not shapes:
            raise Failure(f"pin {name} is not placed")
        return shapes[0]

    def edge_of(self, name):
        layer, x0, y0, x1, y1 = self.pin_box(name)
        die = self.design["die"]
        if abs(y1 - die[3]) < 0.01:
            return "N"
        if abs(y0 - die[1]) < 0.01:
            return "S"
        if abs(x1 - die[2]) < 0.01:
            return "E"
        if abs(x0 - die[0]) < 0.01:
            return "W"
        return "inside"

    def check_pins(self):
        die = self.design["die"]
        if self.level == "corr":
            central = self.port_names(self.config["central_pins"])
            corner = self.port_names(self.config["corner_pins"])
            if "core_clk" not in central or len(corner) < 2:
                raise Failure("central or corner pin group is missing")
            clock_x = (self.pin_box("core_clk")[1] + self.pin_box("core_clk")[3]) / 2
            wanted = die[2] - float(self.config["central_pin_offset"])
            if abs(clock_x - wanted) > 25.0:
                raise Failure(f"core_clk at x = {clock_x:.1f} um, planned {wanted:.1f}")
            for name in central:
                layer = self.pin_box(name)[0]
                x = (self.pin_box(name)[1] + self.pin_box(name)[3]) / 2
                if self.edge_of(name) != "N" or layer != self.config["pin_layer_north"]:
                    raise Failure(f"central pin {name} is on edge {self.edge_of(name)}, {layer}")
                if abs(x - clock_x) > 150.0:
                    raise Failure(f"central pin {name} is {abs(x - clock_x):.0f} um from core_clk")
            central_x = (min(self.pin_box(name)[1] for name in central), max(self.pin_box(name)[3] for name in central))
            span = float(self.config["corner_pin_span"])
            for name in corner:
                layer, x0, _, x1, _ = self.pin_box(name)
                if self.edge_of(name) != "N" or layer != self.config["pin_layer_north"]:
                    raise Failure(f"chain or ring pin {name} is on edge {self.edge_of(name)}, {layer}")
                if x0 < die[2] - span:
                    raise Failure(f"chain or ring pin {name} is {die[2] - x0:.0f} um from the north-east corner, "
                                  f"beyond {span:g}")
                if x0 <= central_x[1] and x1 >= central_x[0]:
                    raise Failure(f"chain or ring pin {name} at x = {x0:.2f} um lies among the central pins "
                                  f"({central_x[0]:.2f} to {central_x[1]:.2f} um)")
            west = min(self.pin_box(name)[1] for name in corner)
            self.note(f"{len(central)} central pins north around x = {clock_x:.1f} um, "
                      f"{len(corner)} chain and ring pins north from x = {west:.2f} um, "
                      f"{die[2] - west:.2f} um from the corner and {west - central_x[1]:.2f} um east of the central pins")
        else:
            sides = {"W": "sample_* sample_clk sample_rst_n", "E": "peak_*",
                     "N": "ring_* core_clk core_rst_n ring_clk ring_rst_n", "S": "scan_en test_mode"}
            for side, patterns in sides.items():
                names = self.port_names(patterns)
                if not names:
                    raise Failure(f"no ports for the {side} edge")
                for name in names:
                    if self.edge_of(name) != side:
                        raise Failure(f"port {name} is on edge {self.edge_of(name)}, planned {side}")
                self.note(f"{len(names)} ports on the {side} edge")
            self.check_scan_ports()

    def check_scan_ports(self):
        planned = {}
        for side, band in (("W", "lower"), ("W", "upper"), ("E", "lower"), ("E", "upper")):
            key = f"scan_ports_{'west' if side == 'W' else 'east'}_{band}"
            for chain in self.config[key].split():
                for name in (f"scan_in[{int(chain)}]", f"scan_out[{int(chain)}]"):
                    if name in planned:
                        raise Failure(f"{name} is listed twice in the scan port lists")
                    planned[name] = (side, band)
        if not planned:
            raise Failure("the scan port lists are empty")
        names = self.port_names("scan_in* scan_out*")
        unlisted = sorted(set(names) - set(planned))
        absent = sorted(set(planned) - set(names))
        if unlisted or absent:
            raise Failure(f"{len(unlisted)} scan ports not in the scan port lists {unlisted[:2]}, "
                          f"{len(absent)} listed but absent {absent[:2]}")

        bottom, top = self.spine()
        middle = (bottom + top) / 2
        counts = {}
        for name in names:
            side, band = planned[name]
            _, _, y0, _, y1 = self.pin_box(name)
            if self.edge_of(name) != side:
                raise Failure(f"scan port {name} is on edge {self.edge_of(name)}, planned {side}")
            if y0 < bottom or y1 > top:
                raise Failure(f"scan port {name} at y = {y0:.2f} um is outside the spine ({bottom:.2f} to {top:.2f} um)")
            if (y1 <= middle) != (band == "lower"):
                raise Failure(f"scan port {name} at y = {y0:.2f} um is not in the {band} half of the spine")
            low, high, count = counts.get((side, band), (y0, y1, 0))
            counts[(side, band)] = (min(low, y0), max(high, y1), count + 1)
        for (side, band), (low, high, count) in sorted(counts.items()):
            self.note(f"{count} scan ports on the {side} edge, {band} band, y = {low:.2f} to {high:.2f} um "
                      f"(spine {bottom:.2f} to {top:.2f} um)")

    def check_layers(self):
        planned = {"corr": ("Metal5", "TopMetal1"), "top": ("TopMetal1", "TopMetal2")}[self.level]
        signal_top, supply_top = planned
        if self.config["max_routing_layer"] != signal_top:
            raise Failure(f"flow routes to {self.config['max_routing_layer']}, planned {signal_top}")
        for name, (use, shapes) in self.design["pins"].items():
            for shape in shapes:
                limit = signal_top if use == "SIGNAL" else supply_top
                if LAYERS.index(shape[0]) > LAYERS.index(limit):
                    raise Failure(f"pin {name} on {shape[0]}, above {limit}")
        if self.level == "corr":
            supplies = [shapes for use, shapes in self.design["pins"].values() if use in ("POWER", "GROUND")]
            if len(supplies) < 2:
                raise Failure("no supply pins")
            for shapes in supplies:
                if not shapes or {shape[0] for shape in shapes} != {self.config["supply_pin_layer"]}:
                    raise Failure(f"supply pins not all on {self.config['supply_pin_layer']}")
        self.note(f"signal routing and pins up to {signal_top}, supply pins up to {supply_top}")

    def check_scan(self):
        components = self.design["components"]
        loads = {}
        for net, pins in self.design["nets"].items():
            for owner, pin in pins:
                loads.setdefault((owner, pin), net)

        def successors(net, seen):
            """Scan inputs and scan_out ports that a net reaches, through buffers."""
            found = []
            for owner, pin in self.design["nets"].get(net, []):
                if owner == "PIN":
                    if fnmatch.fnmatch(pin, "scan_out*"):
                        found.append(("PIN", pin))
                    continue
                master = components.get(owner, ("", None))[0]
                if pin == "SCD":
                    found.append((owner, pin))
                elif re.match(r"sg13g2_buf_\d+$", master) and pin == "A" and owner not in seen:
                    seen.add(owner)
                    following = loads.get((owner, "X"))
                    if following:
                        found += successors(following, seen)
            return found

        scan_flops = {name for name, (master, _) in components.items() if re.match(r"sg13g2_sdf", master)}
        if not scan_flops:
            raise Failure("no scan flops")
        pattern = self.config["sync_first_stage"]
        first = int(self.config.get("scan_first_chain", 0))
        chains = int(self.config["scan_chains"])
        chained = set()
        for index in range(first, first + chains):
            port = f"scan_in[{index}]"
            net = loads.get(("PIN", port))
            if net is None:
                raise Failure(f"{port} drives nothing")
            current, length, last = net, 0, None
            while True:
                following = successors(current, set())
                if len(following) != 1:
                    raise Failure(f"chain {index} branches or stops after {length} flops ({len(following)} successors)")
                owner, pin = following[0]
                if owner == "PIN":
                    if pin != f"scan_out[{index}]":
                        raise Failure(f"chain {index} ends on {pin}")
                    break
                if owner in chained:
                    raise Failure(f"chain {index} loops at {owner}")
                chained.add(owner)
                length += 1
                last = owner
                current = loads.get((owner, "Q"))
                if current is None:
                    raise Failure(f"chain {index} stops at {owner}, whose Q drives nothing")
            if last is None:
                raise Failure(f"chain {index} holds no flop")
            if re.search(pattern, last):
                raise Failure(f"chain {index} ends on the synchronizer first stage {last}")
            self.note(f"chain {index}: {length} flops, last {last}")
        missing = scan_flops - chained
        if missing:
            raise Failure(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # only buffers, inverters and delay cells between facing partitions; fill, decap and diodes carry
    # no logic, so they are listed but allowed
    def check_channels(self):
        boxes = {name: box for name, (_, _, box) in self.partitions().items()}
        unplaced = [name for name, (master, location) in self.design["components"].items() if location is None]
        if unplaced:
            raise Failure(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
        offenders = []
        for west, east in (("u_corr_sw", "u_corr_se"), ("u_corr_nw", "u_corr_ne")):
            channel = (boxes[west][2], max(boxes[west][1], boxes[east][1]),
                       boxes[east][0], min(boxes[west][3], boxes[east][3]))
            if channel[2] <= channel[0] or channel[3] <= channel[1]:
                raise Failure(f"no channel between {west} and {east}")
            kinds = {}
            for name, (master, location) in self.design["components"].items():
                if master not in self.masters:
                    raise Failure(f"no LEF size for {master} ({name})")
                if self.masters[master][2] == "BLOCK":
                    continue
                box = placed_box(self.masters[master], location)
                if box[0] >= channel[2] or box[2] <= channel[0] or box[1] >= channel[3] or box[3] <= channel[1]:
                    continue
                kind = channel_kind(name, master, self.masters[master][2])
                kinds[kind] = kinds.get(kind, 0) + 1
                if kind.startswith("logic"):
                    offenders.append((name, master, west, east, box))
            self.note(f"channel {west} to {east}, ({channel[0]:.2f} {channel[1]:.2f}) ({channel[2]:.2f} {channel[3]:.2f}): "
                      f"{sum(kinds.values())} cell{'s' if sum(kinds.values()) != 1 else ''}")
            for kind, count in sorted(kinds.items()):
                self.note(f"  {count:>6}  {kind}")
        for name, master, _, _, box in offenders[:20]:
            self.note(f"  logic in a channel: {name} ({master}) at ({box[0]:.2f} {box[1]:.2f})")
        if offenders:
            name, master, west, east, _ = offenders[0]
            cells = f"{len(offenders)} cell{'s' if len(offenders) > 1 else ''}"
            raise Failure(f"{cells} other than buffers, inverters and delay cells in the channels, "
                          f"such as {name} ({master}) between {west} and {east}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["corr", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="further LEF files, such as a partition's abstract")
    parser.add_argument("--only", nargs="*", choices=GROUPS, help="the groups to run (default: all)")
    parser.add_argument("--report")
    options = parser.parse_args()

    lefs = [PLATFORM / "lef/sg13g2_stdcell.lef"]
    lefs += [KIT / f"lef/{name}.lef" for name in SRAMS]
    lefs += [Path(path) for path in options.lef]
    failed = 0
    lines = []
    try:
        check = Check(options.level, read_def(options.def_file), lef_masters(lefs), settings(options.level))
    except (Failure, OSError, KeyError, AttributeError) as error:
        print(f"FAIL read: {error}")
        return 1
    foreign = [group for group in options.only or [] if group not in LEVEL_GROUPS[options.level]]
    if foreign:
        print(f"FAIL read: {', '.join(foreign)} does not apply at level {options.level}")
        return 1
    groups = [group for group in options.only or GROUPS if group in LEVEL_GROUPS[options.level]]
    for group in groups:
        try:
            getattr(check, f"check_{group}")()
            lines.append(f"PASS {group}")
        except (Failure, KeyError, ValueError, AttributeError, TypeError) as error:
            lines.append(f"FAIL {group}: {error}")
            failed += 1
    lines = check.lines + lines
    lines.append(f"{len(groups) - failed} passed, {failed} failed")
    print("\n".join(lines))
    if options.report:
        Path(options.report).parent.mkdir(parents=True, exist_ok=True)
        Path(options.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
