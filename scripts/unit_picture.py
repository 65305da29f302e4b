#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

# UNITS
# Data-flow order, which is also the legend order.
UNITS = [
    ("u_dq0", "DQ0 lane", "#1f6fb4"),
    ("u_ca", "CA lane", "#17b8cc"),
    ("u_dq1", "DQ1 lane", "#7b4fc0"),
    ("u_decoder", "command decoder", "#b8b000"),
    ("u_table", "pending table", "#ff8c1a"),
    ("u_assembler", "burst assembler", "#2ca02c"),
    ("u_ecc", "link ECC", "#d62728"),
    ("u_shadow", "shadow, compare", "#8c564b"),
    ("u_record", "record queues", "#e05fb8"),
    ("u_regs", "registers, counters", "#7fd08a"),
    ("u_apb", "APB slave", "#b9a3e0"),
    ("u_power", "power control", "#101070"),
]
SPARE_COLOURS = ["#4d9de0", "#e0a84d", "#59c2a0", "#c25959", "#9c9c30", "#5959c2"]
FLOW_COLOUR = "#a8a8a8"
CLOCK_COLOUR = "#000000"
PHYSICAL_COLOUR = "#e4e4e4"
MACRO_FILL = "#e8d8cc"
MACRO_FRAME = "#5a3428"
FENCE_COLOUR = "#000000"
PIN_COLOUR = "#303030"
SPARE_COLOUR = "#ff00ff"
SITE_COLOUR = "#000000"
TEXT_COLOUR = "#000000"

NEUTRAL_ENTRIES = [
    ("spare", "spare cell"),
    ("macro", "SRAM macro"),
    ("clock", "clock tree buffer"),
    ("flow", "buffer, repair (flow)"),
    ("physical", "tap, end cap, filler"),
]

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
SPARE_NAME = re.compile(r"^spare_\d+_")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL"}
# Scan and clock pins join every unit on a chain or a tree, so they carry no
# unit and are left out of the connection graph.
IGNORED_PINS = {"SI", "SE", "CLK"}
MAX_FANOUT = 24

# PICTURE
IMAGE_WIDTH = 1600
FONT = 2                                    # sans serif vector font of the viewer
CHARACTER_WIDTH = 0.9                       # advance over size for that font
TEXT_UM = 4.0
SMALL_TEXT_UM = 3.6
NOTE_TEXT_UM = 3.0
WEST_MARGIN_UM = 16.0
EAST_MARGIN_UM = 24.0
TOP_MARGIN_UM = 12.0
BOTTOM_MARGIN_UM = 10.0


def fail(message):
    print(f"unit_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


# SETTINGS
def read_settings(settings, names):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    for name in ("PNR_DIR", "PNR_NETLIST", "PNR_SDC"):
        env.setdefault(name, "")
    script = f"source {{{settings}}}\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=env, timeout=60)
    if result.returncode != 0:
        fail(f"{settings}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    return values


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF file {path} not found")
        name = None
        in_pin = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "CLASS" and not in_pin:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    in_pin = False
    return masters


# DEF
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    design = {"name": "", "units": None, "die": None, "regions": {}, "components": {}, "pins": [],
              "nets": [], "declared": {}, "sections": set()}
    section = None
    statement = []
    net_open = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            head = text.split(None, 1)[0]

            if section is None:
                if head == "DESIGN":
                    design["name"] = text.split()[1]
                elif head == "UNITS":
                    design["units"] = int(text.split()[3])
                elif head == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head in ("REGIONS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "GROUPS"):
                    section = head
                    design["declared"][head] = int(text.split()[1])
                    statement = []
                continue

            if head == "END" and text.split()[1:2] == [section]:
                design["sections"].add(section)
                section = None
                continue

            if section == "NETS":
                # Only the connections before the first "+" matter, so the
                # routing of a final DEF is skipped line by line.
                if head == "-":
                    net_open = True
                    design["nets"].append([])
                if net_open:
                    part = text.split("+", 1)[0].split(";", 1)[0]
                    design["nets"][-1].extend(CONNECTION.findall(part))
                    if "+" in text or ";" in text:
                        net_open = False
                continue
            if section in ("SPECIALNETS", "GROUPS"):
                continue

            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement)
            statement = []
            if section == "REGIONS":
                name = words.split()[1]
                points = [(int(x), int(y)) for x, y in POINT.findall(words)]
                design["regions"][name] = [points[index] + points[index + 1]
                                           for index in range(0, len(points) - 1, 2)]
            elif section == "COMPONENTS":
                fields = words.split()
                placement = PLACEMENT.search(words)
                design["components"][fields[1]] = (
                    fields[2], placement.groups()[1:] if placement else None)
            elif section == "PINS":
                if "+ SPECIAL" in words:
                    continue
                name = words.split()[1]
                placement = PLACEMENT.search(words)
                if placement:
                    design["pins"].append((name, int(placement.group(2)), int(placement.group(3))))
    return design


# UNIT ASSIGNMENT
def unit_of(name):
    clean = name.replace("\\", "")
    if clean.startswith("u_") and "." in clean:
        return clean.split(".", 1)[0]
    return None


def assign_units(design, masters):
    kind = {}
    label = {}
    for name, (master, _) in design["components"].items():
        unit = unit_of(name)
        if masters[master]["class"] in PHYSICAL_CLASSES:
            kind[name] = "physical"
        elif SPARE_NAME.match(name):
            kind[name] = "spare"
        elif CLOCK_NAME.match(name):
            kind[name] = "clock"
        elif unit:
            kind[name] = "named"
            label[name] = unit
        elif SYNTHESIS_NAME.match(name):
            kind[name] = "logic"
        else:
            kind[name] = "flow"

    neighbours = defaultdict(set)
    for connections in design["nets"]:
        cells = {cell for cell, pin in connections
                 if cell != "PIN" and pin not in IGNORED_PINS
                 and kind.get(cell) in ("named", "logic", "flow")}
        if 1 < len(cells) <= MAX_FANOUT:
            for cell in cells:
                neighbours[cell].update(cells - {cell})

    # Logic named by synthesis takes the unit most of its nearest labelled
    # neighbours have, one graph step at a time outward from the registers.
    frontier = set(label)
    while frontier:
        candidates = {other for cell in frontier for other in neighbours[cell]
                      if other not in label}
        found = {}
        for cell in candidates:
            votes = Counter(label[other] for other in neighbours[cell] if other in label)
            found[cell] = max(sorted(votes), key=votes.get)
        label.update(found)
        frontier = set(found)
    return kind, label


# DRAWING
def colour(value):
    return int(value.lstrip("#"), 16)


def cell_box(x, y, orientation, size, dbu_per_um):
    width = round(size[0] * dbu_per_um)
    height = round(size[1] * dbu_per_um)
    if orientation in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return x, y, x + width, y + height


def draw(design, masters, kind, label, output, title, image_width, sites=()):
    import klayout.db as db
    import klayout.lay as lay

    dbu_per_um = design["units"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu_per_um
    top = layout.create_cell("picture")

    present = sorted({unit for unit in label.values()})
    known = [unit for unit, _, _ in UNITS]
    descriptions = {unit: text for unit, text, _ in UNITS}
    colours = {unit: shade for unit, _, shade in UNITS}
    for index, unit in enumerate(unit for unit in present if unit not in known):
        colours[unit] = SPARE_COLOURS[index % len(SPARE_COLOURS)]
        descriptions[unit] = ""
    order = [unit for unit in known if unit in present] + \
        [unit for unit in present if unit not in known]

    # Layers are listed bottom to top.
    styles = [("physical", PHYSICAL_COLOUR, PHYSICAL_COLOUR, 0),
              ("flow", FLOW_COLOUR, FLOW_COLOUR, 0)]
    styles += [(unit, colours[unit], colours[unit], 0) for unit in order]
    styles += [("clock", CLOCK_COLOUR, CLOCK_COLOUR, 0),
               ("spare", SPARE_COLOUR, SPARE_COLOUR, 0),
               ("site", None, SITE_COLOUR, 2),
               ("macro", MACRO_FILL, MACRO_FRAME, 2),
               ("die", None, PIN_COLOUR, 1),
               ("fence", None, FENCE_COLOUR, 2),
               ("pin", PIN_COLOUR, PIN_COLOUR, 0),
               ("backing", "#ffffff", "#ffffff", 0),
               ("text", TEXT_COLOUR, TEXT_COLOUR, 0)]
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _, _) in enumerate(styles)}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.Box(round(x1), round(y1), round(x2), round(y2)))

    def text(string, x, y, size_um, centre=False, rotate=False, backing=False):
        mark = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0,
                                        round(x), round(y)))
        mark.font = FONT
        mark.size = round(size_um * dbu_per_um)
        mark.halign = 1 if centre else 0
        mark.valign = 1
        top.shapes(layers["text"]).insert(mark)
        if backing:
            length = CHARACTER_WIDTH * size_um * len(string) * dbu_per_um
            start = -length / 2 if centre else 0
            pad = 0.6 * dbu_per_um
            across = 0.5 * size_um * dbu_per_um + pad
            if rotate:
                box("backing", x - across, y + start - pad, x + across, y + start + length + pad)
            else:
                box("backing", x + start - pad, y - across, x + start + length + pad, y + across)

    # CELLS
    counts = Counter()
    unplaced = 0
    macros = []
    for name, (master, placement) in design["components"].items():
        if placement is None:
            unplaced += 1
            continue
        x, y, orientation = int(placement[0]), int(placement[1]), placement[2]
        shape = cell_box(x, y, orientation, masters[master]["size"], dbu_per_um)
        if masters[master]["class"].startswith("BLOCK"):
            macros.append((name, shape))
            box("macro", *shape)
            counts["macro"] += 1
            continue
        group = kind[name]
        if group in ("named", "logic") and name in label:
            layer = label[name]
        elif group in ("physical", "clock", "spare"):
            layer = group
        else:
            layer = "flow"
        box(layer, *shape)
        counts[layer] += 1

    # MACROS
    # The name runs along the long side, split after the unit path.
    for name, (x1, y1, x2, y2) in macros:
        parts = name.replace("\\", "").split(".")
        lines = [".".join(parts[:-1]) + ".", parts[-1]] if len(parts) > 1 else parts
        tall = y2 - y1 > x2 - x1
        long_um = max(x2 - x1, y2 - y1) / dbu_per_um
        short_um = min(x2 - x1, y2 - y1) / dbu_per_um
        size = min(TEXT_UM, 0.9 * long_um / (CHARACTER_WIDTH * max(len(line) for line in lines)),
                   short_um / (1.6 * len(lines)))
        step = 1.5 * size * dbu_per_um
        for index, line in enumerate(lines):
            offset = (index - (len(lines) - 1) / 2) * step
            if tall:
                text(line, (x1 + x2) / 2 + offset, (y1 + y2) / 2, size, centre=True, rotate=True)
            else:
                text(line, (x1 + x2) / 2, (y1 + y2) / 2 - offset, size, centre=True)

    # SPARE CLUSTERS
    # Each site gets a frame of 5 um around it and its number.
    for number, x_um, y_um in sites:
        x = x_um * dbu_per_um
        y = y_um * dbu_per_um
        reach = 5.0 * dbu_per_um
        top.shapes(layers["site"]).insert(db.Box(round(x - reach), round(y - reach),
                                                 round(x + reach), round(y + reach)))
        text(number, x, y + reach + 1.2 * dbu_per_um, NOTE_TEXT_UM, centre=True, backing=True)

    # FENCES
    for name, rectangles in sorted(design["regions"].items()):
        for x1, y1, x2, y2 in rectangles:
            top.shapes(layers["fence"]).insert(db.Box(x1, y1, x2, y2))
        x1, y1, x2, y2 = max(rectangles, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
        width_um = (x2 - x1) / dbu_per_um
        height_um = (y2 - y1) / dbu_per_um
        flat = min(SMALL_TEXT_UM, 0.85 * width_um / (CHARACTER_WIDTH * len(name)), height_um / 3)
        upright = min(SMALL_TEXT_UM, 0.85 * height_um / (CHARACTER_WIDTH * len(name)), width_um / 3)
        if upright > flat:
            text(name, x1 + 1.2 * upright * dbu_per_um, (y1 + y2) / 2, upright,
                 centre=True, rotate=True, backing=True)
        else:
            text(name, (x1 + x2) / 2, y2 - 1.4 * flat * dbu_per_um, flat, centre=True, backing=True)

    # PINS
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    tick = round(1.5 * dbu_per_um)
    half = round(0.06 * dbu_per_um)
    groups = defaultdict(list)
    for name, x, y in design["pins"]:
        side = min((x - die_x1, "west"), (die_x2 - x, "east"),
                   (y - die_y1, "south"), (die_y2 - y, "north"))[1]
        if side == "west":
            box("pin", die_x1 - tick, y - half, die_x1, y + half)
        elif side == "east":
            box("pin", die_x2, y - half, die_x2 + tick, y + half)
        elif side == "south":
            box("pin", x - half, die_y1 - tick, x + half, die_y1)
        else:
            box("pin", x - half, die_y2, x + half, die_y2 + tick)
        groups[(side, re.split(r"[_\[]", name, maxsplit=1)[0])].append((name, x, y))

    # Scan ports sit on two edges among the others, so they get no label.
    for (side, prefix), pins in sorted(groups.items()):
        if prefix == "scan":
            continue
        caption = prefix if len(pins) > 2 else " ".join(sorted(name for name, _, _ in pins))
        x = sorted(x for _, x, _ in pins)[len(pins) // 2]
        y = sorted(y for _, _, y in pins)[len(pins) // 2]
        if side == "west":
            text(caption, die_x1 - WEST_MARGIN_UM / 2 * dbu_per_um, y, SMALL_TEXT_UM, centre=True)
        elif side == "east":
            text(caption, die_x2 + EAST_MARGIN_UM / 2 * dbu_per_um, y, SMALL_TEXT_UM, centre=True)
        elif side == "south":
            text(caption, x, die_y1 - tick - SMALL_TEXT_UM * dbu_per_um, SMALL_TEXT_UM, centre=True)
        else:
            text(caption, x, die_y2 + tick + SMALL_TEXT_UM * dbu_per_um, SMALL_TEXT_UM, centre=True)

    # DIE
    top.shapes(layers["die"]).insert(db.Box(die_x1, die_y1, die_x2, die_y2))
    text(title, die_x1, die_y2 + 4.5 * dbu_per_um, TEXT_UM)

    # LEGEND
    entries = [(unit, f"{unit}  {descriptions[unit]}".rstrip()) for unit in order]
    entries.append(None)
    entries += [(layer, caption) for layer, caption in NEUTRAL_ENTRIES if counts[layer]]
    entries.append(("fence", "fence (region)"))
    if sites:
        entries.append(("site", "spare cluster, number"))
    notes = ["Synthesized logic (_NNNNNN_) is",
             "drawn in the unit of the cells",
             "it connects to."]
    swatch_width = 6.0 * dbu_per_um
    swatch_height = 3.6 * dbu_per_um
    row = 6.4 * dbu_per_um
    legend_x = die_x2 + EAST_MARGIN_UM * dbu_per_um
    legend_um = 6.0 + 2.0 + CHARACTER_WIDTH * SMALL_TEXT_UM * max(
        len(entry[1]) for entry in entries if entry)
    y = die_y2 - TEXT_UM * dbu_per_um
    text("Units", legend_x, y, TEXT_UM)
    y -= row * 1.2
    for entry in entries:
        if entry is None:
            y -= row * 0.3
            continue
        layer, caption = entry
        box(layer, legend_x, y, legend_x + swatch_width, y + swatch_height)
        text(caption, legend_x + swatch_width + 2.0 * dbu_per_um, y + swatch_height / 2,
             SMALL_TEXT_UM)
        y -= row
    y -= row * 0.4
    for line in notes:
        text(line, legend_x, y, NOTE_TEXT_UM)
        y -= NOTE_TEXT_UM * 1.5 * dbu_per_um

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, fill, frame_colour, width) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.frame_color = colour(frame_colour)
        node.width = width
        if fill is None:
            node.transparent = True
            node.dither_pattern = 1
            node.fill_color = colour(frame_colour)
        else:
            node.fill_color = colour(fill)
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    world = db.DBox(die_x1 / dbu_per_um - WEST_MARGIN_UM,
                    die_y1 / dbu_per_um - BOTTOM_MARGIN_UM,
                    die_x2 / dbu_per_um + EAST_MARGIN_UM + legend_um + 2.0,
                    die_y2 / dbu_per_um + TOP_MARGIN_UM)
    # Drawing at a quarter of the pixel size makes strokes and cell outlines
    # four pixels wide before the 2x2 oversampling, which keeps the text bold
    # and the unit areas solid when the picture is shown small.
    height = round(image_width * world.height() / world.width())
    view.save_image_with_options(output, image_width, height, 0, 2, 0.25, world, False)
    return counts, unplaced


def main():
    parser = argparse.ArgumentParser(description="Placement picture with one colour per unit.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--width", type=int, default=IMAGE_WIDTH, help="picture width in pixels")
    parser.add_argument("--spares", help="spare cluster sites (cluster x_um y_um region), marked")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell or macro LEF, instead of those in the settings")
    args = parser.parse_args()
    start = time.time()

    try:
        import klayout.lay
        del klayout
    except ImportError:
        fail(f"{sys.executable} has no klayout module, run the script with $PYTHON_EXE")

    if not os.path.isfile(args.def_file):
        fail(f"DEF file {args.def_file} not found")
    output_dir = os.path.dirname(os.path.abspath(args.png_file))
    if not os.path.isdir(output_dir):
        fail(f"output folder {output_dir} does not exist")
    if os.path.exists(args.png_file):
        os.remove(args.png_file)

    lefs = args.lef
    if not lefs:
        if not os.path.isfile(args.settings):
            fail(f"settings file {args.settings} not found, "
                 "run from the repository root or give --settings")
        values = read_settings(args.settings, ["cell_lefs", "macro_lefs"])
        lefs = values["cell_lefs"] + values["macro_lefs"]
    masters = read_lef(lefs)

    design = read_def(args.def_file)
    if design["units"] is None or design["die"] is None:
        fail(f"{args.def_file} has no UNITS or DIEAREA line")
    for section in ("COMPONENTS", "NETS", "PINS", "REGIONS"):
        if section not in design["declared"]:
            fail(f"{args.def_file} has no {section} section")
        if section not in design["sections"]:
            fail(f"{args.def_file} ends inside its {section} section")
    found = {"COMPONENTS": len(design["components"]), "NETS": len(design["nets"]),
             "REGIONS": len(design["regions"])}
    for section, count in found.items():
        if count != design["declared"][section]:
            fail(f"{args.def_file} declares {design['declared'][section]} {section} "
                 f"and holds {count}")
    if not design["regions"]:
        fail(f"{args.def_file} has no fences in REGIONS")
    if all(placement is None for _, placement in design["components"].values()):
        fail(f"{args.def_file} has no placed components")
    missing = sorted({master for master, _ in design["components"].values()
                      if master not in masters or masters[master]["size"] is None})
    if missing:
        fail(f"no LEF size for {len(missing)} masters, first {', '.join(missing[:5])}")

    kind, label = assign_units(design, masters)
    named = sum(1 for value in kind.values() if value == "named")
    if not named:
        fail(f"{args.def_file} has no instance with a unit prefix (u_*.)")
    logic = [name for name, value in kind.items() if value == "logic"]
    orphans = sum(1 for name in logic if name not in label)

    sites = []
    if args.spares:
        if not os.path.isfile(args.spares):
            fail(f"spare sites file {args.spares} not found")
        with open(args.spares) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{args.spares}: unreadable line {line.strip()!r}")
                sites.append((fields[0], float(fields[1]), float(fields[2])))
        if not sites:
            fail(f"{args.spares} lists no cluster")

    title = f"{design['name']}  {os.path.basename(args.def_file)}  placement by unit"
    counts, unplaced = draw(design, masters, kind, label, args.png_file, title, args.width, sites)
    if not os.path.isfile(args.png_file) or os.path.getsize(args.png_file) == 0:
        fail(f"the viewer wrote no picture to {args.png_file}")

    print(f"unit_picture: {len(design['components'])} components, {named} named by unit, "
          f"{len(logic) - orphans} synthesized by connection, {orphans} left grey, "
          f"{unplaced} unplaced")
    print(f"unit_picture: {len(design['regions'])} fences, {counts['macro']} macros")
    print(f"unit_picture: wrote {args.png_file} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
