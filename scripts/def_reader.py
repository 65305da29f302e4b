import gzip
import re
from collections import namedtuple

Component = namedtuple("Component", "master status x y orient")

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*\w+\s*)?\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
HEADER_END = re.compile(r"\s\+(?=\s|$)|;")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}


class DefError(Exception):
    pass


class Design:
    def __init__(self):
        self.units = None                    # database units per micron
        self.die = None                      # (x1, y1, x2, y2), box around the DIEAREA points
        self.components = {}                 # name: Component, in file order
        self.nets = {}                       # name: [(instance, pin)], wiring left out
        self.regions = {}                    # name: (type, boxes)


def open_def(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", encoding="ascii", errors="replace")
        return open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")


def add_component(design, text):
    words = text.split(None, 3)
    if len(words) < 3:
        raise DefError(f"cannot parse component '{text[:120]}'")
    name, master = words[1], words[2]
    if name in design.components:
        raise DefError(f"component {name} is listed twice")
    placed = PLACEMENT.search(text)
    if placed:
        design.components[name] = Component(master, placed.group(1), int(placed.group(2)), int(placed.group(3)),
                                            placed.group(4))
    else:
        design.components[name] = Component(master, "UNPLACED", None, None, None)


def add_region(design, text):
    words = text.split()
    head = text.split("+", 1)[0]
    kind = re.search(r"\+\s*TYPE\s+(\w+)", text)
    points = [(int(x), int(y)) for x, y in POINT.findall(head)]
    if len(words) < 2 or not points or len(points) % 2:
        raise DefError(f"cannot parse region '{text[:120]}'")
    boxes = []
    for (x1, y1), (x2, y2) in zip(points[0::2], points[1::2]):
        boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    design.regions[words[1]] = (kind.group(1) if kind else None, boxes)


def add_net(design, header):
    words = header.split()
    if len(words) < 2:
        raise DefError(f"cannot parse net '{header[:120]}'")
    name = words[1]
    if name in design.nets:
        raise DefError(f"net {name} is listed twice")
    design.nets[name] = CONNECTION.findall(header)


def add_die(design, line):
    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
    if len(points) < 2:
        raise DefError(f"cannot parse '{line.strip()}'")
    xs, ys = [x for x, _ in points], [y for _, y in points]
    design.die = (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    design = Design()
    sections = set()
    section = None
    statement = []
    header = None
    skipping = False
    finished = False
    handle = open_def(path)
    try:
        for line in handle:
            if section == "NETS":
                # Wiring is skipped line by line up to the ';' that ends the net.
                if skipping:
                    if line.rstrip().endswith(";"):
                        skipping = False
                    continue
                if header is None:
                    text = line.strip()
                    if not text:
                        continue
                    if text.startswith("END NETS"):
                        section = None
                        continue
                    if not text.startswith("-"):
                        raise DefError(f"{path}: unexpected line in NETS: '{text[:120]}'")
                    header = text
                else:
                    header += " " + line.strip()
                end = HEADER_END.search(header)
                if end is None:
                    continue
                add_net(design, header[:end.start()])
                skipping = not header.rstrip().endswith(";")
                header = None
                continue

            if section in ("COMPONENTS", "REGIONS"):
                add = add_component if section == "COMPONENTS" else add_region
                text = line.strip()
                if not statement:
                    if not text:
                        continue
                    if text.startswith("END "):
                        section = None
                        continue
                    if text.endswith(";"):
                        add(design, text)
                        continue
                statement.append(text)
                if text.endswith(";"):
                    whole = " ".join(statement)
                    statement = []
                    add(design, whole)
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                if not words[3].isdigit():
                    raise DefError(f"{path}: cannot parse '{line.strip()}'")
                design.units = int(words[3])
            elif words[0] == "DIEAREA" and section is None:
                add_die(design, line)
            elif words[0] in ("COMPONENTS", "NETS", "REGIONS") and section is None:
                section = words[0]
                sections.add(section)
            elif words[0] in SKIPPED_SECTIONS and section is None:
                section = "SKIPPED"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == "DESIGN":
                    finished = True
                    break
                section = None
    except (OSError, EOFError) as error:
        raise DefError(f"{path}: {error}")
    finally:
        handle.close()

    if not finished:
        raise DefError(f"{path}: ends before END DESIGN")
    if design.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise DefError(f"{path}: no {needed} section")
    return design
