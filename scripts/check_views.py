#!/usr/bin/env python3
"""Check the hand-off views against the final layout, against each other and against the lane data sheet."""

import argparse
import gzip
import re
import sys
from bisect import bisect_right
from decimal import Decimal, InvalidOperation
from pathlib import Path

TOP = "dcc"
CORNERS = ["SS", "TT", "FF"]
SHEET_CORNERS = ["SS", "FF"]
LANE_CLOCKS = {"dq0": "dq0_clk", "ca": "ca_clk", "dq1": "dq1_clk"}
REPOSITORY = Path(__file__).resolve().parent.parent

# The views are timed on the router's own extraction, which holds about 8.5% more capacitance than the sheet's. That
# moved lane figures by up to 3.3 ps on R08 and by up to 4.6 ps (FF hold, view above the sheet) on the grade's layout
# of R13. A view of the wrong corner or without the clock uncertainty is off by 8 ps or more.
TOLERANCE = 5.0  # ps


def fail(message):
    print(f"views: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# DEF
def def_outline(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if not units or not die:
        fail("no units or die area in the DEF")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def def_pins(text):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail("no PINS section in the DEF")
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section.group(1), re.M | re.S):
        use = re.search(r"\+ USE (\w+)", match.group(2))
        name = match.group(1).replace("\\", "")
        pins[name] = use.group(1) if use else "SIGNAL"
    if not pins:
        fail("no pins in the DEF")
    return pins


# LEF
def lef_macro(text):
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO {TOP} in the LEF")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        fail("no SIZE in the LEF")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \S+", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", match.group(2))
        if not re.search(r"LAYER \S+ ;\s+RECT", match.group(2)):
            fail(f"LEF pin {match.group(1)} has no shape")
        pins[match.group(1)] = use.group(1) if use else "SIGNAL"
    return (float(size.group(1)), float(size.group(2))), pins


# LEF AGAINST A RELEASED ONE
def exact(value, source):
    try:
        number = Decimal(value)
    except InvalidOperation:
        number = None
    if number is None or not number.is_finite():
        fail(f"cannot read the number {value} in {source}")
    return number


# Every statement inside a PIN must be one of the forms below. Anything else,
# such as a POLYGON or a VIA shape, fails the check instead of being dropped.
def read_abstract(text, source):
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\b", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO {TOP} in {source}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        fail(f"no SIZE in {source}")
    size = (exact(size.group(1), source), exact(size.group(2), source))

    pins = {}
    name = port = layer = None
    first_line = text.count("\n", 0, macro.start(1)) + 1
    for number, line in enumerate(macro.group(1).splitlines(), first_line):
        words = line.split()
        where = f"line {number} of {source}"
        if not words:
            continue
        if name is None:
            if words[0] == "PIN":
                if len(words) != 2 or words[1] in pins:
                    fail(f"cannot read the PIN at {where}")
                name, direction, use, ports = words[1], None, None, []
            continue
        if port is None:
            if words[0] in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                if words[0] == "DIRECTION":
                    direction = words[1]
                else:
                    use = words[1]
            elif words == ["PORT"]:
                port, layer = [], None
            elif words == ["END", name]:
                if not ports:
                    fail(f"PIN {name} has no PORT in {source}")
                pins[name] = (direction, use, tuple(sorted(ports)))
                name = None
            else:
                fail(f"cannot read PIN {name} at {where}: {line.strip()}")
        elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
            port.append((layer,) + tuple(exact(value, where) for value in words[1:5]))
        elif words == ["END"]:
            if not port:
                fail(f"a PORT of PIN {name} has no RECT in {source}")
            ports.append(tuple(sorted(port)))
            port = None
        else:
            fail(f"cannot read PIN {name} at {where}: {line.strip()}")
    if name is not None:
        fail(f"PIN {name} has no END in {source}")
    if not pins:
        fail(f"no pins in {source}")
    return size, pins


def compare_lefs(text, reference_text, source="the LEF", reference_source="the reference LEF"):
    _, pins = read_abstract(text, source)
    _, reference_pins = read_abstract(reference_text, reference_source)
    return sorted(name for name in pins.keys() | reference_pins.keys() if pins.get(name) != reference_pins.get(name))


def check_reference_lef(path, reference_path):
    text, reference_text = read_text(path), read_text(reference_path)
    size, pins = read_abstract(text, str(path))
    reference_size, _ = read_abstract(reference_text, str(reference_path))
    if size != reference_size:
        fail(f"LEF SIZE {size[0]} BY {size[1]} against {reference_size[0]} BY {reference_size[1]} in {reference_path}")
    names = compare_lefs(text, reference_text, str(path), str(reference_path))
    if names:
        more = f" and {len(names) - 10} more" if len(names) > 10 else ""
        fail(f"LEF pins differ from {reference_path}: {', '.join(names[:10])}{more}")
    print(f"views: LEF SIZE and {len(pins)} pins equal to {reference_path}")


# LIBERTY
def liberty_view(text, corner):
    if not re.search(rf"^\s*cell\s*\(\s*\"?{TOP}\"?\s*\)", text, re.M):
        fail(f"no cell {TOP} in the {corner} view")
    pins = set()
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M):
        pins.add(match.group(1))
    for match in re.finditer(r"^\s*bus\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M):
        pins.add(match.group(1))
    # Each output has an early and a late arc on the clock edge. Both are read,
    # at the first entry of their rise and fall tables.
    clock_to_output = {}
    for match in re.finditer(r"pin\(\"?([^\")]+)\"?\)\s*\{\s*direction : output;(.*?)\n    \}", text, re.S):
        values = []
        for arc in re.split(r"timing\(\)\s*\{", match.group(2))[1:]:
            if re.search(r"timing_type : rising_edge;", arc):
                values += [float(value) for value in
                           re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\(\"([\d.]+)", arc)]
        if values:
            clock_to_output[match.group(1)] = (min(values), max(values))
    if not clock_to_output:
        fail(f"no clock-to-output arc in the {corner} view")
    return pins, clock_to_output


# LIBERTY GROUPS
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def parse_liberty(text, source):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = {"kind": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        name = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if name == "}":
            if len(stack) == 1:
                fail(f"unbalanced braces in {source}")
            stack.pop()
            index += 1
        elif following == ":" and index + 2 < len(tokens):
            # The kit's libraries leave out some semicolons, so a value is one token.
            stack[-1]["attributes"][name] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(" and ")" in tokens[index + 2:index + 4096]:
            close = tokens.index(")", index + 2)
            args = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = {"kind": name, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attributes"][name] = args
                index = close + 2 if after == ";" else close + 1
        else:
            fail(f"cannot read {source} near {' '.join(tokens[index:index + 4])}")
    if len(stack) != 1:
        fail(f"unbalanced braces in {source}")
    return root


def subgroups(group, kind, name=None):
    return [child for child in group["groups"] if child["kind"] == kind and (name is None or child["args"][:1] == [name])]


def only_group(group, kind, name, source):
    found = subgroups(group, kind, name)
    if len(found) != 1:
        fail(f"{len(found)} groups {kind}({name}) in {source}, expected one")
    return found[0]


def numbers(text, source):
    try:
        return [float(value) for value in text.replace("\\", "").split(",")]
    except ValueError:
        fail(f"bad numbers in {source}: {text[:40]}")


# LIBERTY TABLES
# A table is its variables, one index per variable and the rows of values.
def templates_of(library):
    templates = {"scalar": []}
    for template in subgroups(library, "lu_table_template"):
        variables = []
        for number in (1, 2, 3):
            variable = template["attributes"].get(f"variable_{number}")
            if variable:
                variables.append((variable, template["attributes"].get(f"index_{number}")))
        templates[template["args"][0]] = variables
    return templates


def read_table(group, templates, source):
    name = group["args"][0] if group["args"] else ""
    if name not in templates:
        fail(f"no table template {name} in {source}")
    variables, indices = [], []
    for number, (variable, template_index) in enumerate(templates[name], 1):
        index = group["attributes"].get(f"index_{number}", template_index)
        if not index:
            fail(f"table {group['kind']} of {source} has no index_{number}")
        variables.append(variable)
        indices.append(numbers(index[0], source))
    if "values" not in group["attributes"]:
        fail(f"table {group['kind']} of {source} has no values")
    rows = [numbers(row, source) for row in group["attributes"]["values"]]
    shape = [len(index) for index in indices] or [1]
    if len(shape) == 1:
        shape = [1] + shape
    if len(shape) != 2 or len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        fail(f"table {group['kind']} of {source} does not match its indices")
    return variables, indices, rows


# Tables are read between the neighbouring entries and extended along the end
# segments, as the timer reads them.
def lookup(table, point):
    variables, indices, rows = table
    for variable in variables:
        if variable not in point:
            fail(f"a table is indexed by {variable}, which the check does not know")

    def segment(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        low, high, part = segment(indices[0], point[variables[0]])
        return rows[0][low] + part * (rows[0][high] - rows[0][low])
    row_low, row_high, row_part = segment(indices[0], point[variables[0]])
    column_low, column_high, column_part = segment(indices[1], point[variables[1]])

    def along(row):
        return rows[row][column_low] + column_part * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_part * (along(row_high) - along(row_low))


# LANE ARCS OF A VIEW
def lane_of(name):
    for lane, clock in LANE_CLOCKS.items():
        if name.startswith(f"{lane}_") and name != clock and not name.endswith("_rst_n"):
            return lane
    return None


def view_lane_pins(text, corner):
    source = f"the {corner} view"
    library = only_group(parse_liberty(text, source), "library", None, source)
    templates = templates_of(library)
    cell = only_group(library, "cell", TOP, source)
    pins = subgroups(cell, "pin") + [pin for bus in subgroups(cell, "bus") for pin in subgroups(bus, "pin")]
    clocks, lanes = set(), {}
    for pin in pins:
        name = pin["args"][0]
        if name in LANE_CLOCKS.values():
            clocks.add(name)
        lane = lane_of(name)
        if lane is None or pin["attributes"].get("direction") != "input":
            continue
        arcs = {}
        for timing in subgroups(pin, "timing"):
            check = timing["attributes"].get("timing_type", "")
            if not check.startswith(("setup_", "hold_")):
                continue
            if timing["attributes"].get("related_pin") != LANE_CLOCKS[lane] or check not in ("setup_rising", "hold_rising"):
                fail(f"{name} has a {check} arc to {timing['attributes'].get('related_pin')} in {source}")
            if check in arcs:
                fail(f"{name} has two {check} arcs in {source}")
            tables = {}
            for edge in ("rise", "fall"):
                group = subgroups(timing, f"{edge}_constraint")
                if len(group) != 1:
                    fail(f"{name} {check} has no single {edge}_constraint in {source}")
                tables[edge] = read_table(group[0], templates, f"{name} in {source}")
            arcs[check] = tables
        lanes[name] = {"lane": lane, "arcs": arcs}
    missing = sorted(set(LANE_CLOCKS.values()) - clocks)
    if missing:
        fail(f"{source} lacks the lane clocks {missing}")
    return lanes


# DATA SHEET
def read_sheet(path):
    lines = read_text(path).splitlines()
    rule = re.compile(r"^=+( +=+)*\s*$")
    expected = ["Pin", "SS setup", "SS hold", "FF setup", "FF hold"]
    sheet = {}
    for lane, clock in LANE_CLOCKS.items():
        title = f"Lane {lane} ({clock})"
        if title not in lines:
            fail(f"no section {title} in {path}")
        start = lines.index(title) + 1
        rules = []
        for number in range(start, len(lines)):
            if rule.match(lines[number]):
                rules.append(number)
            if len(rules) == 3 or lines[number].startswith("Lane "):
                break
        if len(rules) != 3:
            fail(f"no pin table under {title} in {path}")
        spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
        header = [" ".join(line[begin:end].strip() for line in lines[rules[0] + 1:rules[1]]).strip()
                  for begin, end in spans]
        if header[:len(expected)] != expected:
            fail(f"the table under {title} has the columns {header[:len(expected)]}")
        for line in lines[rules[1] + 1:rules[2]]:
            cells = line.split()
            if len(cells) != len(spans):
                fail(f"cannot read the row '{line.strip()}' under {title}")
            pin = cells[0]
            if lane_of(pin) != lane or pin in sheet:
                fail(f"{pin} does not belong under {title} or is listed twice")
            try:
                values = [float(value) for value in cells[1:5]]
            except ValueError:
                fail(f"cannot read the row '{line.strip()}' under {title}")
            sheet[pin] = {"SS": tuple(values[0:2]), "FF": tuple(values[2:4])}
        if not any(lane_of(pin) == lane for pin in sheet):
            fail(f"no pins under {title} in {path}")
    return sheet


# SHEET CONSTRAINTS
# The views leave the clock uncertainty to the top, and the sheet holds it.
def sheet_uncertainty(folder):
    functional = read_text(folder / "dcc_func.sdc").splitlines()
    view = read_text(folder / "view.sdc").splitlines()
    if [line for line in functional if not re.match(r"^\s*set_driving_cell\b", line)] != view:
        fail("the views' constraints are not the functional ones less the driving cell")
    uncertainty = {}
    for match in re.finditer(r"^\s*set_clock_uncertainty (-setup |-hold )?(\S+) \[get_clocks \{?([^}\]]*)\}?\]",
                             "\n".join(functional), re.M):
        for clock in match.group(3).split():
            for check in ("setup", "hold"):
                if match.group(1) in (None, f"-{check} "):
                    uncertainty[(clock, check)] = float(match.group(2))
    return uncertainty


# LANE TIMING
# The sheet and the views both take the lane clock and data edges sharp at the
# pins, so the views' tables are read at zero transition.
SHARP = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}


def lane_figures(pin, uncertainty):
    setup = max(lookup(pin["arcs"]["setup_rising"][edge], SHARP) for edge in ("rise", "fall"))
    hold = max(lookup(pin["arcs"]["hold_rising"][edge], SHARP) for edge in ("rise", "fall"))
    return setup + uncertainty["setup"], hold + uncertainty["hold"]


def check_lanes(folder, sheet_path):
    sheet = read_sheet(sheet_path)
    uncertainty = sheet_uncertainty(folder)
    for corner in SHEET_CORNERS:
        pins = view_lane_pins(read_text(folder / f"{TOP}_{corner}.lib"), corner)
        for name in sorted(set(sheet) | set(pins)):
            if name not in pins:
                fail(f"{name} is in the data sheet but not among the lane inputs of the {corner} view")
            if name not in sheet:
                fail(f"{name} is a lane input of the {corner} view but not in the data sheet")
            for check in ("setup_rising", "hold_rising"):
                if check not in pins[name]["arcs"]:
                    fail(f"{name} has no {check} arc in the {corner} view")

        worst = {"setup": (-1.0, "", 0.0, 0.0), "hold": (-1.0, "", 0.0, 0.0)}
        for name, pin in sorted(pins.items()):
            clock = LANE_CLOCKS[pin["lane"]]
            clock_uncertainty = {check: uncertainty.get((clock, check), 0.0) for check in ("setup", "hold")}
            setup, hold = lane_figures(pin, clock_uncertainty)
            for check, view_value, sheet_value in (("setup", setup, sheet[name][corner][0]),
                                                   ("hold", hold, sheet[name][corner][1])):
                if abs(sheet_value - view_value) > worst[check][0]:
                    worst[check] = (abs(sheet_value - view_value), name, sheet_value, view_value)
        for check in ("setup", "hold"):
            apart, name, sheet_value, view_value = worst[check]
            if apart > TOLERANCE:
                fail(f"{corner} {check} of {name}: data sheet {sheet_value:.1f} ps, view {view_value:.1f} ps, "
                     f"{apart:.1f} ps apart, more than {TOLERANCE:.1f}")
        print(f"views: {corner} lane pins {len(pins)}, setup within {worst['setup'][0]:.1f} ps "
              f"(worst pin {worst['setup'][1]}), hold within {worst['hold'][0]:.1f} ps (worst pin {worst['hold'][1]})")


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        fail(f"usage: check_views.py HANDOFF_DIR FINAL_DEF [--datasheet RST] [--reference-lef LEF] ({message})")


def main():
    parser = Arguments(add_help=False)
    parser.add_argument("handoff_dir", type=Path)
    parser.add_argument("final_def", type=Path)
    parser.add_argument("--datasheet", type=Path, default=REPOSITORY / "build" / "pnr" / "reports" / "lane_datasheet.rst")
    parser.add_argument("--reference-lef", type=Path)
    arguments = parser.parse_args()
    folder = arguments.handoff_dir

    # Abstract against a released one
    if arguments.reference_lef:
        check_reference_lef(folder / f"{TOP}.lef", arguments.reference_lef)

    layout = read_text(arguments.final_def)
    width, height = def_outline(layout)
    layout_pins = def_pins(layout)

    for name in [f"{TOP}.gds", f"{TOP}.v", f"{TOP}.spef", "dcc_func.sdc", "dcc_shift.sdc"]:
        if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
            fail(f"missing or empty {folder / name}")
    if re.search(r"^\s*set_driving_cell", read_text(folder / "view.sdc"), re.M):
        fail("the views' constraints set a driving cell")
    if not re.search(rf"^\*DESIGN \"{TOP}\"", read_text(folder / f"{TOP}.spef"), re.M):
        fail("the SPEF is not of the block")

    # Abstract against the layout
    (lef_width, lef_height), lef_pins = lef_macro(read_text(folder / f"{TOP}.lef"))
    if abs(lef_width - width) > 0.001 or abs(lef_height - height) > 0.001:
        fail(f"LEF size {lef_width} x {lef_height} against the die {width} x {height}")
    if set(lef_pins) != set(layout_pins):
        missing = sorted(set(layout_pins) ^ set(lef_pins))[:5]
        fail(f"LEF and layout pins differ: {missing}")
    signal_pins = {name for name, use in layout_pins.items() if use not in ("POWER", "GROUND")}
    print(f"views: LEF {lef_width} x {lef_height} um, {len(lef_pins)} pins, as the layout")

    # Timing views against each other
    delays = {}
    for corner in CORNERS:
        pins, clock_to_output = liberty_view(read_text(folder / f"{TOP}_{corner}.lib"), corner)
        buses = {re.sub(r"\[\d+\]$", "", name) for name in signal_pins}
        if not buses <= pins | signal_pins:
            fail(f"the {corner} view lacks pins: {sorted(buses - pins)[:5]}")
        delays[corner] = clock_to_output
        earliest = min(early for early, _ in clock_to_output.values())
        latest = max(late for _, late in clock_to_output.values())
        print(f"views: {corner} {len(clock_to_output)} outputs, clock to output {earliest:.1f} to "
              f"{latest:.1f} ps")

    # A fast view with the slow corner's delays would hide hold misses at the
    # top, so every output must be faster from SS to TT to FF, early and late.
    for output in delays["SS"]:
        ordered = [delays[corner].get(output) for corner in CORNERS]
        if None in ordered:
            fail(f"{output} lacks an arc in a view")
        for edge in (0, 1):
            if not ordered[0][edge] > ordered[1][edge] > ordered[2][edge]:
                fail(f"{output} clock to output is not ordered SS > TT > FF: {ordered}")

    # Lane inputs against the data sheet
    check_lanes(folder, arguments.datasheet)
    print("views: PASS")


if __name__ == "__main__":
    main()
