# ==============================================================================
# layout_picture.py    PNG picture of a placed or routed DEF
# ==============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd mode=routing|floorplan] [-rd width=1600]

import os
import re
import sys

import pya


# KLayout drops the text of sys.exit and returns 0 for it, so print and exit with 1
def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path or not os.path.exists(def_path):
    fail(f"missing DEF '{def_path}' or PNG name")
mode = globals().get("mode", "routing")
if mode not in ("routing", "floorplan"):
    fail(f"unknown mode '{mode}'")
width = int(globals().get("width", "1600"))

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]


def routing_picture():

    # --------------------------------------------------------------------------
    # Read the DEF with the kit's LEF views
    # --------------------------------------------------------------------------

    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    view = pya.LayoutView()
    view.load_layout(def_path, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    # --------------------------------------------------------------------------
    # Picture with the die's aspect ratio
    # --------------------------------------------------------------------------

    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
    view.zoom_box(box)
    view.save_image(png_path, width, height)
    print(f"layout_picture: wrote {png_path} ({width} x {height})")


# ==============================================================================
# Floorplan picture
# ==============================================================================

ORIENTATIONS = {
    "N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135,
}
STRAP_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
SKIPPED_CELLS = re.compile(r"sg13g2_(fill|decap)")

# Layer number, fill, frame, dither pattern (0 solid, 1 hollow) and legend text, in drawing order
STYLE = {
    "rows":      (1,  0xe4ebf3, 0xc3cfdd, 0, "Row area"),
    "cells":     (2,  0xc2d3e6, 0xc2d3e6, 0, "Placed cells"),
    "die":       (3,  0xffffff, 0x303030, 1, ""),
    "macros":    (4,  0xf2c14e, 0x7a5c00, 0, "SRAM macro"),
    "Metal5":    (5,  0x2e8b57, 0x2e8b57, 0, "Metal5 strap"),
    "TopMetal1": (6,  0xc0392b, 0xc0392b, 0, "TopMetal1 strap"),
    "TopMetal2": (7,  0x7d3c98, 0x7d3c98, 0, "TopMetal2 strap"),
    "plates":    (8,  0xfff4d6, 0x7a5c00, 0, ""),
    "pins":      (9,  0x1f4e9c, 0x1f4e9c, 0, "Signal pins"),
    "brackets":  (10, 0x707070, 0x707070, 0, ""),
    "labels":    (11, 0x202020, 0x202020, 0, ""),
}

# Stroke font 2 of the viewer, about this wide per character for its size
CHARACTER = 0.85


def lef_sizes():
    """MACRO and SITE sizes in microns, by name."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def points(text):
    """DEF points, where '*' repeats the previous coordinate."""
    found = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        last = found[-1] if found else (0, 0)
        found.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return found


def read_def():
    design = {"name": "", "units": 1000, "die": None, "rows": [], "components": [], "pins": [], "straps": []}
    section = None
    statement = []
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = points(text)
                    design["die"] = pya.Box(*corners[0], *corners[-1]) if len(corners) == 2 else \
                        pya.Polygon([pya.Point(*corner) for corner in corners]).bbox()
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "NETS":
                continue
            statement.append(text)
            if text.endswith(";"):
                whole = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", whole)
                    if match:
                        design["components"].append(match.groups())
                elif section == "PINS":
                    design["pins"].append(whole)
                elif section == "SPECIALNETS":
                    for part in re.split(r"\b(?:ROUTED|NEW)\s+", whole)[1:]:
                        layer, wire_width = part.split()[:2]
                        shape = re.search(r"\+ SHAPE (\w+)", part)
                        corners = points(part)
                        if layer in STRAP_LAYERS and int(wire_width) > 0 and len(corners) >= 2 \
                                and (shape is None or shape.group(1) in ("STRIPE", "RING")):
                            design["straps"].append((layer, int(wire_width), corners))
    if design["die"] is None:
        fail(f"no DIEAREA in {def_path}")
    return design


def signal_pins(design):
    """Each signal pin's name and placed bounding box."""
    found = []
    for whole in design["pins"]:
        if re.search(r"\+ USE (POWER|GROUND)", whole):
            continue
        name = whole.split()[1]
        for port in re.split(r"\+ PORT\b", whole)[1:] or [whole]:
            shape = re.search(r"\+ LAYER \S+(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if shape and place:
                box = pya.Box(*map(int, shape.groups()))
                transform = pya.Trans(int(place.group(1)), int(place.group(2))) * ORIENTATIONS[place.group(3)]
                found.append((name, box.transformed(transform)))
    return found


def edge_of(box, die):
    distances = {
        "west": box.left - die.left, "east": die.right - box.right,
        "south": box.bottom - die.bottom, "north": die.top - box.top,
    }
    return min(distances, key=distances.get)


def pin_groups(pins, edge):
    """Label lines for the pins of one edge, ordered along it."""
    buses = {}
    for name, box in pins:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"bits": [], "position": [], "count": 0})
        entry["count"] += 1
        entry["position"].append(box.center().y if edge in ("west", "east") else -box.center().x)
        if bit is not None:
            entry["bits"].append(bit)

    # Three or more buses with one prefix read as one group (reg_*)
    prefixes = {}
    for base in buses:
        if "_" in base:
            prefixes.setdefault(base.split("_")[0], []).append(base)
    lines = []
    grouped = set()
    for prefix, bases in prefixes.items():
        if len(bases) >= 3:
            positions = [position for base in bases for position in buses[base]["position"]]
            count = sum(buses[base]["count"] for base in bases)
            lines.append((sum(positions) / len(positions), f"{prefix}_* ({count})"))
            grouped.update(bases)
    for base, entry in buses.items():
        if base in grouped:
            continue
        label = f"{base}[{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else base
        lines.append((sum(entry["position"]) / len(entry["position"]), label))
    return [label for _, label in sorted(lines, reverse=True)]


def floorplan_picture():
    sizes = lef_sizes()
    design = read_def()
    micron = design["units"]
    die = design["die"]

    layout = pya.Layout()
    layout.dbu = 1.0 / micron
    top = layout.create_cell(design["name"] or "top")
    layers = {key: layout.layer(style[0], 0) for key, style in STYLE.items()}

    def text(string, x, y, height, align="left", rotate=False, plate=False):
        label = pya.Text(string, pya.Trans(int(x), int(y)) * (pya.Trans.R90 if rotate else pya.Trans.R0))
        label.size = int(height)
        label.halign = {"left": pya.Text.HAlignLeft, "center": pya.Text.HAlignCenter,
                        "right": pya.Text.HAlignRight}[align]
        label.valign = pya.Text.VAlignCenter
        top.shapes(layers["labels"]).insert(label)
        length = int(CHARACTER * height * len(string))
        left = {"left": 0, "center": -length // 2, "right": -length}[align]
        box = pya.Box(left, -int(0.7 * height), left + length, int(0.7 * height))
        box = box.transformed(pya.Trans(int(x), int(y)) * (pya.Trans.R90 if rotate else pya.Trans.R0))
        if plate:
            top.shapes(layers["plates"]).insert(box.enlarged(int(0.4 * height), int(0.3 * height)))
        return box

    # --------------------------------------------------------------------------
    # Rows, cells and macros
    # --------------------------------------------------------------------------

    rows = pya.Region()
    for words in design["rows"]:
        site_width, site_height = (int(value * micron) for value in sizes.get(words[2], (0.0, 0.0)))
        x, y, across, up = int(words[3]), int(words[4]), int(words[7]), int(words[9])
        step_x = int(words[11]) if len(words) > 12 and words[10] == "STEP" else 0
        step_x = step_x or site_width
        rows.insert(pya.Box(x, y, x + max(across * step_x, 1), y + max(up, 1) * site_height))
    top.shapes(layers["rows"]).insert(rows.merged())

    cells = pya.Region()
    macros = []
    missing = set()
    for name, master, x, y, orientation in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = (int(value * micron) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = pya.Box(int(x), int(y), int(x) + size_x, int(y) + size_y)
        if master.startswith("RM_IHPSG13"):
            macros.append((name, master, box))
        elif not SKIPPED_CELLS.match(master):
            cells.insert(box)
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing))}")
    top.shapes(layers["cells"]).insert(cells.merged())
    top.shapes(layers["die"]).insert(die)

    # --------------------------------------------------------------------------
    # Power straps
    # --------------------------------------------------------------------------

    straps = {}
    for layer, wire_width, corners in design["straps"]:
        path = pya.Path([pya.Point(*corner) for corner in corners], wire_width)
        top.shapes(layers[layer]).insert(path)
        straps[layer] = straps.get(layer, 0) + 1

    # --------------------------------------------------------------------------
    # Macro outlines and names
    # --------------------------------------------------------------------------

    for name, master, box in macros:
        top.shapes(layers["macros"]).insert(box)
        shape = re.search(r"\d+x\d+", master)
        upright = box.height() > box.width()
        long_side = max(box.width(), box.height())
        height = min(22 * micron, 0.85 * long_side / (CHARACTER * len(name)))
        offset = 1.2 * height
        center = box.center()
        if upright:
            text(name, center.x - offset, center.y, height, "center", True, True)
            text(shape.group(0) if shape else master, center.x + offset, center.y, height, "center", True, True)
        else:
            text(name, center.x, center.y + offset, height, "center", False, True)
            text(shape.group(0) if shape else master, center.x, center.y - offset, height, "center", False, True)

    # --------------------------------------------------------------------------
    # Pin marks and port groups per edge
    # --------------------------------------------------------------------------

    mark = 14 * micron
    thickness = 2 * micron
    label_height = 20 * micron
    gap = 30 * micron
    edges = {}
    for name, box in signal_pins(design):
        edge = edge_of(box, die)
        edges.setdefault(edge, []).append((name, box))
        if edge in ("west", "east"):
            outer = die.left - mark if edge == "west" else die.right
            middle = box.center().y
            top.shapes(layers["pins"]).insert(pya.Box(outer, middle - thickness // 2, outer + mark,
                                                      middle + thickness // 2))
        else:
            outer = die.bottom - mark if edge == "south" else die.top
            middle = box.center().x
            top.shapes(layers["pins"]).insert(pya.Box(middle - thickness // 2, outer, middle + thickness // 2,
                                                      outer + mark))

    extent = pya.Box(die)
    for edge, pins in edges.items():
        lines = [f"{edge} ({len(pins)} pins)"] + pin_groups(pins, edge)
        positions = [box.center().y if edge in ("west", "east") else box.center().x for _, box in pins]
        low, high = min(positions), max(positions)
        pitch = int(1.5 * label_height)
        if edge in ("west", "east"):
            first = (low + high) // 2 + (len(lines) - 1) * pitch // 2
            first = min(first, die.top - label_height)
            x = die.left - mark - gap if edge == "west" else die.right + mark + gap
            for index, line in enumerate(lines):
                extent += text(line, x, first - index * pitch, label_height, "right" if edge == "west" else "left")

            # Bracket from the label block to the pin span
            bracket = die.left - mark - gap // 2 if edge == "west" else die.right + mark + gap // 2
            top.shapes(layers["brackets"]).insert(pya.Box(bracket - micron, low, bracket + micron, high))
        else:
            y = die.bottom - mark - gap if edge == "south" else die.top + mark + gap
            extent += text(", ".join(lines), (low + high) // 2, y, label_height, "center")

    # --------------------------------------------------------------------------
    # Title and legend
    # --------------------------------------------------------------------------

    title = (f"{design['name']}   die {die.width() / micron:.2f} x {die.height() / micron:.2f} um   "
             f"{len(macros)} SRAM macros   {os.path.basename(def_path)}")
    extent += text(title, die.left, die.top + 60 * micron, 26 * micron)

    legend = [key for key, style in STYLE.items() if style[4] and not top.shapes(layers[key]).is_empty()]
    x = die.left
    y = die.bottom - 70 * micron
    for key in legend:
        swatch = pya.Box(x, y - 10 * micron, x + 40 * micron, y + 10 * micron)
        top.shapes(layers[key]).insert(swatch)
        extent += swatch
        label = text(STYLE[key][4], x + 50 * micron, y, label_height)
        extent += label
        x = label.right + 60 * micron

    # --------------------------------------------------------------------------
    # Render
    # --------------------------------------------------------------------------

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for key, (number, fill, frame, dither, _) in STYLE.items():
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 2 if key == "die" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")

    frame = extent.enlarged(40 * micron, 40 * micron).to_dtype(layout.dbu)
    height = int(width * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image_with_options(png_path, width, height, 0, 2, 0, frame, False)
    print(f"layout_picture: wrote {png_path} ({width} x {height}), {len(macros)} macros, "
          f"{cells.count()} cells, straps {straps}, pins per edge "
          f"{ {edge: len(pins) for edge, pins in edges.items()} }")


if mode == "routing":
    routing_picture()
else:
    floorplan_picture()
