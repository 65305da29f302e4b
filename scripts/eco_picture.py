#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

# The readers are shared with unit_picture.py, and importing it must leave no
# bytecode folder in scripts/.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture as base  # noqa: E402

# PICTURE
IMAGE_WIDTH = 1200
BORDER_PX = 24
GAP_PX = 40
TITLE_PX = 15
LABEL_PX = 12
ROW_PX = 20
RING_PX = 6

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECTANGLE = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")

# Layers are listed bottom to top: name, fill, frame, frame width in pixels.
STYLES = [
    ("physical", "#f6f6f6", "#e4e4e4", 0),
    ("cell", "#d4d4d4", "#6e6e6e", 1),
    ("macro", "#e8d8cc", "#5a3428", 1),
    ("moved", "#c000c0", "#600060", 1),
    ("M1", "#2ca02c", "#2ca02c", 0),
    ("M2", "#1f6fb4", "#1f6fb4", 0),
    ("M3", "#7b4fc0", "#7b4fc0", 0),
    ("upper", "#17a0a0", "#17a0a0", 0),
    ("via", "#404040", "#404040", 0),
    ("outline", None, "#e8541e", 1),
    ("eco", "#ff3c00", "#b02000", 0),
    ("ring", None, "#ff3c00", 2),
    ("frame", None, "#000000", 1),
    ("text", "#000000", "#000000", 0),
]
LOWER_LAYERS = {"M1", "M2", "M3"}


def fail(message):
    print(f"eco_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


# The shared readers stop through their module's fail, so that is pointed here
# to keep one message prefix.
base.fail = fail


# TECHNOLOGY
def read_wire_widths(path):
    widths = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH":
                widths.setdefault(layer, float(words[1]))
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return widths


# DEF
def read_components(path, prefix, with_routes):
    design = {"units": None, "components": {}, "declared": None, "routes": []}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    with handle:
        section = None
        statement = []
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    design["declared"] = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            text = line.strip()
            if not text:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement)
            statement = []
            fields = words.split()
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: cannot read component statement '{words[:80]}'")
            placement = PLACEMENT.search(words)
            design["components"][fields[1]] = (
                fields[2],
                (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                if placement else None)
        else:
            fail(f"{path} has no complete COMPONENTS section")

        if with_routes:
            design["routes"] = read_routes(handle, path, prefix)

    if design["units"] is None:
        fail(f"{path} has no UNITS line")
    if len(design["components"]) != design["declared"]:
        fail(f"{path} declares {design['declared']} components and holds "
             f"{len(design['components'])}")
    return design


def read_routes(handle, path, prefix):
    body = handle.read()
    start = body.find("\nNETS ")
    end = body.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no complete NETS section")
    nets = body[start:end]
    del body

    # Searching for the prefix and working back to the end of the previous
    # statement is much faster than splitting the routing into statements.
    routes = []
    marker = f"( {prefix}"
    position = nets.find(marker)
    while position >= 0:
        head = nets.rfind(";", 0, position) + 1
        tail = nets.find(";", position)
        if head <= 0 or tail < 0:
            fail(f"{path}: cannot find the net around offset {start + position}")
        connections, _, wiring = nets[head:tail].partition("+")
        words = connections.split()
        if marker in connections and len(words) > 1 and words[0] == "-":
            routes.append((words[1], "+" + wiring))
        position = nets.find(marker, tail)
    return routes


def route_shapes(wiring, widths, dbu_per_um):
    shapes = []
    for part in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b", wiring):
        words = part.split()
        if not words or words[0] not in widths:
            continue
        layer = words[0]
        half = round(widths[layer] * dbu_per_um / 2)
        style = layer if layer in LOWER_LAYERS else "upper"
        rectangle = RECTANGLE.search(part)
        points = []
        for x, y in POINT.findall(part.split("RECT")[0]):
            previous = points[-1] if points else (None, None)
            points.append((int(x) if x != "*" else previous[0],
                           int(y) if y != "*" else previous[1]))
        if not points or None in points[0]:
            continue
        if rectangle:
            x, y = points[0]
            x1, y1, x2, y2 = (int(value) for value in rectangle.groups())
            shapes.append((style, (x + x1, y + y1, x + x2, y + y2)))
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((style, (min(x1, x2) - half, min(y1, y2) - half,
                                   max(x1, x2) + half, max(y1, y2) + half)))
        if part.split(")")[-1].split():
            x, y = points[-1]
            shapes.append(("via", (x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half)))
    return shapes


# DRAWING
def short_path(path):
    return os.path.join(*os.path.abspath(path).split(os.sep)[-3:])


def scale_length(width_um):
    for length in (0.5, 1, 2, 5, 10, 20, 50, 100, 200, 500):
        if length >= width_um / 6:
            return length
    return 1000


def draw(panels, window, eco_box, masters, output, image_width, dbu_per_um, notes):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / dbu_per_um
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _, _) in enumerate(STYLES)}
    window_box = db.Box(*window)

    # Text, gaps and rings are sized in pixels of the picture, so that they
    # read the same whatever the margin.
    pixel = window_box.width() / ((image_width - 2 * BORDER_PX - GAP_PX) / 2)
    step = window_box.width() + round(GAP_PX * pixel)

    def box(layer, shape, offset=0, clip=True):
        rectangle = db.Box(*(round(value) for value in shape))
        if clip:
            rectangle = rectangle & window_box
            if rectangle.empty():
                return
        top.shapes(layers[layer]).insert(rectangle.moved(offset, 0))

    def text(string, x, y, size_px):
        mark = db.Text(string, db.Trans(db.Trans.R0, round(x), round(y)))
        mark.font = base.FONT
        mark.size = round(size_px * pixel)
        mark.halign = 0
        mark.valign = 1
        top.shapes(layers["text"]).insert(mark)

    # PANELS
    ring = RING_PX * pixel
    for index, panel in enumerate(panels):
        offset = index * step
        for name, (master, placement) in panel["components"].items():
            if placement is None:
                continue
            x, y, orientation = placement
            shape = base.cell_box(x, y, orientation, masters[master]["size"], dbu_per_um)
            if shape[2] < window[0] or shape[0] > window[2] or \
                    shape[3] < window[1] or shape[1] > window[3]:
                continue
            if name in panel["eco"]:
                layer = "eco"
            elif name in panel["moved"]:
                layer = "moved"
            elif masters[master]["class"].startswith("BLOCK"):
                layer = "macro"
            elif masters[master]["class"] in base.PHYSICAL_CLASSES:
                layer = "physical"
            else:
                layer = "cell"
            box(layer, shape, offset)
            if layer in ("eco", "moved"):
                box("ring", (shape[0] - ring, shape[1] - ring, shape[2] + ring, shape[3] + ring),
                    offset)
        for layer, shape in panel["wires"]:
            box(layer, shape, offset)
        box("outline", eco_box, offset)
        box("frame", window, offset, clip=False)
        text(panel["title"], window[0] + offset, window[3] + 1.2 * TITLE_PX * pixel, TITLE_PX)

    # SCALE
    y = window[1] - 1.5 * ROW_PX * pixel
    length = scale_length(window_box.width() / dbu_per_um)
    box("text", (window[0], y - 1.5 * pixel, window[0] + length * dbu_per_um, y + 1.5 * pixel),
        clip=False)
    text(f"{length:g} um", window[0] + length * dbu_per_um + 8 * pixel, y, LABEL_PX)

    # LEGEND
    entries = [("cell", "standard cell"), ("physical", "tap, filler, decap"),
               ("eco", "ECO cell"), ("ring", "ring around ECO or moved cells"),
               ("outline", "extent of the ECO cells"), ("moved", f"cell moved since {panels[0]['label']}"),
               ("M1", "M1 wire of an ECO net"), ("M2", "M2 wire"), ("M3", "M3 wire"),
               ("upper", "M4 and above"), ("via", "via")]
    if not any(panel["wires"] for panel in panels):
        entries = entries[:6]
    columns = 3
    column = (2 * step - GAP_PX * pixel) / columns
    for number, (layer, caption) in enumerate(entries):
        x = window[0] + (number % columns) * column
        y_row = y - (1 + number // columns) * ROW_PX * pixel
        box(layer, (x, y_row - 5 * pixel, x + 22 * pixel, y_row + 5 * pixel), clip=False)
        text(caption, x + 30 * pixel, y_row, LABEL_PX)
    y -= (1.5 + (len(entries) + columns - 1) // columns) * ROW_PX * pixel
    for line in notes:
        text(line, window[0], y, LABEL_PX)
        y -= ROW_PX * pixel

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, fill, frame, width) in enumerate(STYLES):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.frame_color = base.colour(frame)
        node.width = width
        if fill is None:
            node.transparent = True
            node.dither_pattern = 1
            node.fill_color = base.colour(frame)
        else:
            node.fill_color = base.colour(fill)
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    border = BORDER_PX * pixel
    world = db.DBox((window[0] - border) / dbu_per_um,
                    (y + ROW_PX * pixel - border) / dbu_per_um,
                    (window[2] + step + border) / dbu_per_um,
                    (window[3] + 2.5 * TITLE_PX * pixel + border / 2) / dbu_per_um)
    height = round(image_width * world.height() / world.width())
    view.save_image_with_options(output, image_width, height, 0, 2, 0.5, world, False)
    return height


def main():
    parser = argparse.ArgumentParser(
        description="Placement around the ECO cells, in the old and the new layout.")
    parser.add_argument("before", metavar="BEFORE.def")
    parser.add_argument("after", metavar="AFTER.def")
    parser.add_argument("png_file", metavar="OUT.png")
    parser.add_argument("--prefix", default="eco1_", help="instance name prefix of the ECO cells")
    parser.add_argument("--margin", type=float, default=12.0,
                        help="margin around the ECO cells, um")
    parser.add_argument("--width", type=int, default=IMAGE_WIDTH, help="picture width in pixels")
    parser.add_argument("--settings",
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                             "..", "flow", "settings.tcl"))
    parser.add_argument("--before-label", default="1.0", help="release of the start layout")
    parser.add_argument("--after-label", default="1.1", help="release of the changed layout")
    parser.add_argument("--no-routes", action="store_true", help="leave out the ECO nets' wires")
    args = parser.parse_args()
    start = time.time()
    if not args.prefix:
        fail("the prefix must not be empty")
    if args.margin < 0:
        fail("the margin must be 0 um or more")

    try:
        import klayout.lay
        del klayout
    except ImportError:
        fail(f"{sys.executable} has no klayout module, run the script with $PYTHON_EXE")
    output_dir = os.path.dirname(os.path.abspath(args.png_file))
    if not os.path.isdir(output_dir):
        fail(f"output folder {output_dir} does not exist")
    if os.path.exists(args.png_file):
        os.remove(args.png_file)

    # LIBRARIES
    if not os.path.isfile(args.settings):
        fail(f"settings file {args.settings} not found")
    values = base.read_settings(args.settings, ["tech_lef", "cell_lefs", "macro_lefs"])
    masters = base.read_lef(values["cell_lefs"] + values["macro_lefs"])
    if not os.path.isfile(values["tech_lef"][0]):
        fail(f"technology LEF {values['tech_lef'][0]} not found")
    widths = read_wire_widths(values["tech_lef"][0])

    # PLACEMENTS
    before = read_components(args.before, args.prefix, False)
    after = read_components(args.after, args.prefix, not args.no_routes)
    if before["units"] != after["units"]:
        fail(f"the DEFs have {before['units']} and {after['units']} units per um")
    dbu_per_um = after["units"]
    for path, design in ((args.before, before), (args.after, after)):
        missing = sorted({master for master, _ in design["components"].values()
                          if master not in masters or masters[master]["size"] is None})
        if missing:
            fail(f"{path}: no LEF size for {len(missing)} masters, first {', '.join(missing[:5])}")

    eco = sorted(name for name in after["components"] if name.startswith(args.prefix))
    if not eco:
        fail(f"no instance in {args.after} has a name starting with {args.prefix}")
    unplaced = [name for name in eco if after["components"][name][1] is None]
    if unplaced:
        fail(f"{len(unplaced)} ECO cells are not placed, first {unplaced[0]}")
    already = [name for name in eco if name in before["components"]]
    removed = [name for name in before["components"] if name not in after["components"]]
    removed_physical = sum(1 for name in removed if masters[before["components"][name][0]]["class"]
                           in base.PHYSICAL_CLASSES)
    moved = {name for name, (master, placement) in before["components"].items()
             if name in after["components"] and after["components"][name][1] != placement}

    # WINDOW
    boxes = []
    for name in eco:
        master, placement = after["components"][name]
        boxes.append(base.cell_box(*placement, masters[master]["size"], dbu_per_um))
    eco_box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
               max(box[2] for box in boxes), max(box[3] for box in boxes))
    margin = round(args.margin * dbu_per_um)
    window = (eco_box[0] - margin, eco_box[1] - margin, eco_box[2] + margin, eco_box[3] + margin)
    window_text = (f"({window[0] / dbu_per_um:.3f}, {window[1] / dbu_per_um:.3f}) to "
                   f"({window[2] / dbu_per_um:.3f}, {window[3] / dbu_per_um:.3f}) um")

    wires = []
    for _, wiring in after["routes"]:
        wires += route_shapes(wiring, widths, dbu_per_um)

    panels = [
        {"title": f"{args.before_label}  {short_path(args.before)}", "label": args.before_label, "components": before["components"],
         "eco": set(already), "moved": set(), "wires": []},
        {"title": f"{args.after_label}  {short_path(args.after)}", "label": args.after_label, "components": after["components"],
         "eco": set(eco), "moved": moved, "wires": wires},
    ]
    notes = [f"Window {window_text}, the {len(eco)} cells {args.prefix}* "
             f"grown by {args.margin:g} um.",
             f"{len(moved)} cells of {args.before_label} are placed elsewhere in {args.after_label}, {len(removed)} are removed "
             f"({removed_physical} of them taps, fillers or decaps)."]
    height = draw(panels, window, eco_box, masters, args.png_file, args.width, dbu_per_um, notes)
    if not os.path.isfile(args.png_file) or os.path.getsize(args.png_file) == 0:
        fail(f"the viewer wrote no picture to {args.png_file}")

    print(f"eco_picture: window {window_text}")
    print(f"eco_picture: {len(eco)} ECO cells ({args.prefix}*) in {args.after}, "
          f"{len(already)} of them already in {args.before}")
    print(f"eco_picture: {len(moved)} cells of {args.before} placed elsewhere in {args.after}, "
          f"{len(removed)} removed ({removed_physical} taps, fillers or decaps)")
    if not args.no_routes:
        print(f"eco_picture: {len(after['routes'])} nets on ECO cells, "
              f"{len(wires)} wire and via shapes")
    print(f"eco_picture: wrote {args.png_file} ({args.width} x {height} px) "
          f"in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
