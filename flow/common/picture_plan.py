# klayout -zz -rd plan=FILE -rd png=FILE -r flow/common/picture_plan.py
import os
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is printed first.
def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read_plan(path):
    plan = {"design": None, "die": None, "core": None, "bin": None, "partitions": [], "srams": [], "density": [], "wires": [], "straps": []}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == "design" and len(fields) == 2:
                    plan["design"] = fields[1]
                elif kind in ("die", "core") and len(fields) == 5:
                    plan[kind] = tuple(map(float, fields[1:]))
                elif kind == "bin" and len(fields) == 2:
                    plan["bin"] = float(fields[1])
                elif kind == "partition" and len(fields) == 7:
                    plan["partitions"].append((fields[1], fields[2], tuple(map(float, fields[3:]))))
                elif kind == "sram" and len(fields) == 7:
                    plan["srams"].append((fields[1], fields[2], tuple(map(float, fields[3:]))))
                elif kind == "density" and len(fields) == 4:
                    plan["density"].append(tuple(map(float, fields[1:])))
                elif kind == "wire" and len(fields) == 8:
                    plan["wires"].append((fields[1], fields[2], float(fields[3]), tuple(map(float, fields[4:]))))
                elif kind == "strap" and len(fields) == 6:
                    plan["straps"].append((fields[1], tuple(map(float, fields[2:]))))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return plan


def check(plan, path):
    branches = {"htree_feed", "htree_trunk", "htree_stub_west", "htree_stub_east"}
    missing = [name for name in ("design", "die", "bin") if plan[name] is None]
    missing += [f"{name} wires" for name in sorted(branches - {wire[0] for wire in plan["wires"]})]
    if not plan["partitions"]:
        missing.append("partition copies")
    if not plan["srams"]:
        missing.append("SRAMs")
    if missing:
        fail(f"{path} has no {', '.join(missing)}")


# layer name: fill, frame, dither pattern (0 solid, 1 hollow), frame width in pixels
STYLES = {
    "straps": (0xeef0f4, 0xeef0f4, 0, 1),
    "density_low": (0xf8eedd, 0xf8eedd, 0, 1),
    "density_mid": (0xf3dcb5, 0xf3dcb5, 0, 1),
    "density_high": (0xeac185, 0xeac185, 0, 1),
    "partitions": (0xdfe7f3, 0x5f7fae, 0, 2),
    "partition_srams": (0x9aa3b0, 0x6b7380, 0, 1),
    "top_srams": (0x4a4a4a, 0x2a2a2a, 0, 1),
    "die": (0x000000, 0x000000, 1, 2),
    "lower": (0x9b30c8, 0x9b30c8, 0, 1),
    "metal5": (0x1f4fd8, 0x1f4fd8, 0, 1),
    "topmetal1": (0xd81b1b, 0xd81b1b, 0, 1),
    "taps": (0x1e9e3a, 0x0b5e1e, 0, 1),
    "labels": (0x000000, 0x000000, 1, 0),
}
BRANCH_LAYERS = {"TopMetal1": "topmetal1", "Metal5": "metal5"}


def draw(plan, png):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plan")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(STYLES)}

    def box(layer, corners):
        top.shapes(layers[layer]).insert(pya.DBox(*corners))

    def label(text, x, y, halign=pya.HAlign.HAlignCenter):
        shape = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
        shape.halign, shape.valign = halign, pya.VAlign.VAlignCenter
        top.shapes(layers["labels"]).insert(shape)

    x0, y0, x1, y1 = plan["die"]
    box("die", plan["die"])
    for _, corners in plan["straps"]:
        box("straps", corners)

    # shading by the bin's cell area
    size = plan["bin"]
    for x, y, fraction in plan["density"]:
        if fraction >= 0.02:
            shade = "density_low" if fraction < 0.25 else "density_mid" if fraction < 0.5 else "density_high"
            box(shade, (x, y, x + size, y + size))

    for name, orient, corners in plan["partitions"]:
        box("partitions", corners)
        label(f"{name} ({orient})", (corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
    for name, _, corners in plan["srams"]:
        box("partition_srams" if "/" in name else "top_srams", corners)

    # Every wire is drawn at least 0.7% of the die height wide, about six pixels, because a TopMetal1
    # branch is about one pixel wide at this scale. A tap net is only a few um long, so each is marked
    # by a square around it.
    thick = 0.007 * (y1 - y0)
    taps = {}
    for net, layer, _, (left, bottom, right, top_edge) in plan["wires"]:
        if net.startswith("htree_tap"):
            taps.setdefault(net, []).append((left, bottom, right, top_edge))
            continue
        grow_x = max(0.0, thick - (right - left)) / 2
        grow_y = max(0.0, thick - (top_edge - bottom)) / 2
        box(BRANCH_LAYERS.get(layer, "lower"), (left - grow_x, bottom - grow_y, right + grow_x, top_edge + grow_y))
    marker = 0.012 * (y1 - y0)
    for boxes in taps.values():
        centre_x = (min(corners[0] for corners in boxes) + max(corners[2] for corners in boxes)) / 2
        centre_y = (min(corners[1] for corners in boxes) + max(corners[3] for corners in boxes)) / 2
        box("taps", (centre_x - marker, centre_y - marker, centre_x + marker, centre_y + marker))

    # legend right of the die
    legend_x = x1 + 0.04 * (x1 - x0)
    step = 0.032 * (y1 - y0)
    swatch = 0.6 * step
    entries = [("topmetal1", "H-tree, TopMetal1"), ("metal5", "H-tree, Metal5"), ("lower", "H-tree, Metal2-4")]
    if taps:
        entries.append(("taps", "tap net"))
    entries += [("partitions", "partition copy"), ("partition_srams", "partition SRAM"), ("top_srams", "top SRAM"),
                ("density_high", "cell area > 50%"), ("density_mid", "cell area 25-50%"), ("density_low", "cell area < 25%")]
    if plan["straps"]:
        entries.append(("straps", "TopMetal2 strap"))
    label(plan["design"], legend_x, y1 - 0.5 * step, pya.HAlign.HAlignLeft)
    y = y1 - 1.7 * step
    for layer, text in entries:
        box(layer, (legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
        label(text, legend_x + 1.4 * swatch, y, pya.HAlign.HAlignLeft)
        y -= step
    label(f"die {x1 - x0:.0f} x {y1 - y0:.0f} um", legend_x, y - 0.5 * step, pya.HAlign.HAlignLeft)
    label(f"cell area by {plan['bin']:.0f} um bin", legend_x, y - 1.5 * step, pya.HAlign.HAlignLeft)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                       ("default-font-size", "2"), ("text-color", "#000000")):
        view.set_config(key, value)
    view.clear_layers()
    for number, name in enumerate(STYLES):
        fill, frame, dither, width = STYLES[name]
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color, properties.frame_color = fill, frame
        properties.dither_pattern, properties.width = dither, width
        view.insert_layer(view.end_layers(), properties)
    margin = 0.02 * (y1 - y0)
    view.zoom_box(pya.DBox(x0 - margin, y0 - margin, legend_x + 0.42 * (x1 - x0), y1 + margin))
    view.save_image(png, 900, 900)
    print(f"wrote {png}: {len(plan['partitions'])} partition copies, {len(plan['srams'])} SRAMs, "
          f"{len(plan['wires'])} H-tree segments")


# plan and png come from klayout -rd
if not os.path.isfile(plan):  # noqa: F821
    fail(f"{plan} is missing")  # noqa: F821
contents = read_plan(plan)  # noqa: F821
check(contents, plan)  # noqa: F821
draw(contents, png)  # noqa: F821
