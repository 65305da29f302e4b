#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_reader  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LEFS = [os.path.join(FLOW_HOME, f"platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
             for flavour in ("R", "L", "SL")]
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
SUPPLY_PINS = {"VDD", "VSS"}
PLACED_STATES = {"PLACED", "FIXED"}
ITEMS = ["content", "sites", "place", "ties", "region", "reach"]
TIE_NET = re.compile(r"spare_\d+_tie_lo")
LISTED = 6                                   # names shown on one failure line

Plan = namedtuple("Plan", "cells tie_cell reach radius")
Site = namedtuple("Site", "x y region")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def cluster_id(number):
    return f"{number:03d}"


def listing(names):
    names = sorted(names)
    shown = ", ".join(names[:LISTED])
    if len(names) > LISTED:
        shown += f" and {len(names) - LISTED} more"
    return shown


# SETTINGS
COMMENT = re.compile(r"(^|[\s;])#.*$")
CELL_ROW = re.compile(r"(\w+)\s+(\S+)\s+(\d+)")
SCALARS = {"spare_tie_cell": str, "spare_reach": float, "spare_site_radius": float}


def tcl_code(line):
    return COMMENT.sub("", line).strip().rstrip(";").strip()


def read_settings(path):
    lines = read_text(path).splitlines()
    cells = None
    values = {}
    index = 0
    while index < len(lines):
        number = index + 1
        code = tcl_code(lines[index])
        index += 1
        opening = re.fullmatch(r"set\s+spare_cells\s*\{(.*)", code)
        if opening:
            if cells is not None:
                raise InputError(f"{path}:{number}: spare_cells is set twice")
            cells = []
            body = opening.group(1)
            while True:
                closing = body.find("}")
                row = (body if closing < 0 else body[:closing]).strip()
                if row:
                    match = CELL_ROW.fullmatch(row)
                    if not match or int(match.group(3)) < 1:
                        raise InputError(f"{path}:{number}: cannot parse spare cell line '{row}'")
                    if any(match.group(1) == label for label, _, _ in cells):
                        raise InputError(f"{path}:{number}: label {match.group(1)} is listed twice")
                    cells.append((match.group(1), match.group(2), int(match.group(3))))
                if closing >= 0:
                    if body[closing + 1:].strip():
                        raise InputError(f"{path}:{number}: text after the closing brace of spare_cells")
                    break
                if index >= len(lines):
                    raise InputError(f"{path}: spare_cells has no closing brace")
                number = index + 1
                body = tcl_code(lines[index])
                index += 1
            continue

        named = re.match(r"set\s+(\w+)", code)
        if named and named.group(1) == "spare_cells":
            raise InputError(f"{path}:{number}: cannot parse '{lines[number - 1].strip()}'")
        if not named or named.group(1) not in SCALARS:
            continue
        name = named.group(1)
        match = re.fullmatch(r"set\s+\w+\s+(\S+)", code)
        if not match:
            raise InputError(f"{path}:{number}: cannot parse '{lines[number - 1].strip()}'")
        if name in values:
            raise InputError(f"{path}:{number}: {name} is set twice")
        try:
            values[name] = SCALARS[name](match.group(1))
        except ValueError:
            raise InputError(f"{path}:{number}: {name} is not a number: {match.group(1)}")

    if not cells:
        raise InputError(f"{path}: no spare_cells list")
    for name in SCALARS:
        if name not in values:
            raise InputError(f"{path}: {name} is not set")
    if values["spare_reach"] <= 0 or values["spare_site_radius"] < 0:
        raise InputError(f"{path}: spare_reach and spare_site_radius must be positive")
    return Plan(cells, values["spare_tie_cell"], values["spare_reach"], values["spare_site_radius"])


# SITES
def read_sites(path):
    sites = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        try:
            if len(fields) != 4 or not fields[0].isdigit():
                raise ValueError
            cluster = int(fields[0])
            site = Site(float(fields[1]), float(fields[2]), fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{text}'")
        if cluster in sites:
            raise InputError(f"{path}:{number}: cluster {fields[0]} is listed twice")
        sites[cluster] = site
    if not sites:
        raise InputError(f"{path}: no cluster site")
    return sites


# USED SPARES
def read_used(path):
    names = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if len(text.split()) != 1:
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
        if text in names:
            raise InputError(f"{path}:{number}: {text} is listed twice")
        names.append(text)
    if not names:
        raise InputError(f"{path}: no spare cell listed")
    return names


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = name = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                name, pin = words[1], None
                macro = masters[name] = {"size": None, "pins": {}, "clocks": set()}
            elif macro is None:
                continue
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = None
            elif key == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif key == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro["pins"][pin] = "SUPPLY"
            elif key == "USE" and pin and words[1] == "CLOCK":
                macro["clocks"].add(pin)
            elif key == "SIZE" and pin is None and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = name = None
    for macro in masters.values():
        for pin in [pin for pin, direction in macro["pins"].items()
                    if pin in SUPPLY_PINS or direction == "SUPPLY"]:
            del macro["pins"][pin]
    return masters


def signal_pins(masters, master, direction):
    return sorted(pin for pin, pin_direction in masters[master]["pins"].items()
                  if (pin_direction == "INPUT") == (direction == "INPUT"))


# DEF
class Layout:
    def __init__(self, design):
        self.units = design.units
        self.regions = design.regions        # name: (type, boxes)
        self.nets = design.nets              # name: [(instance, pin)]
        self.spares = {}                     # name: Component
        self.registers = []                  # (name, Component)
        self.pin_nets = defaultdict(list)    # (spare instance, pin): [net]
        for name, component in design.components.items():
            if name.startswith("spare_"):
                self.spares[name] = component
            elif component.master.startswith(REGISTER_PREFIXES):
                self.registers.append((name, component))
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance.startswith("spare_"):
                    self.pin_nets[(instance, pin)].append(net)


def read_def(path):
    try:
        return Layout(def_reader.read_def(path))
    except def_reader.DefError as error:
        raise InputError(str(error))


# CHECKS
class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def ok(self, item, text):
        self.lines.append(f"ok  {item}: {text}")

    def fail(self, item, text):
        self.lines.append(f"FAIL {item}: {text}")
        if item.split()[0] not in self.failed:
            self.failed.append(item.split()[0])

    def faults(self, item, faults):
        for fault in faults[:LISTED * 2]:
            self.fail(item, fault)
        if len(faults) > LISTED * 2:
            self.fail(item, f"{len(faults) - LISTED * 2} more faults")


def register_unit(name):
    parts = re.split(r"(?<!\\)\.", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else "top"


def cell_box(component, masters, master, units):
    width, height = (round(size * units) for size in masters[master]["size"] or (0.0, 0.0))
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def site_point(site, units):
    return round(site.x * units), round(site.y * units)


def check_content(report, layout, plan, sites, expected):
    missing = set(expected) - set(layout.spares)
    extra = set(layout.spares) - set(expected)
    wrong = sorted(name for name in set(expected) & set(layout.spares)
                   if layout.spares[name].master != expected[name][2])
    if missing:
        report.fail("content", f"{len(missing)} missing: {listing(missing)}")
    if extra:
        report.fail("content", f"{len(extra)} not in the plan: {listing(extra)}")
    report.faults("content", [f"{name} is {layout.spares[name].master}, {expected[name][2]} planned"
                              for name in wrong])
    if not (missing or extra or wrong):
        cells = sum(count for _, _, count in plan.cells) + 1
        report.ok("content", f"{len(sites)} clusters of {cells} cells ({len(plan.cells)} kinds and the tie cell), "
                             f"masters as planned")
    return {expected[name][0] for name in missing | set(wrong)}


def check_sites(report, layout, sites):
    found = set()
    for name in layout.spares:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            found.add(match.group(1))
    planned = {cluster_id(cluster) for cluster in sites}
    if found - planned:
        report.fail("sites", f"clusters in the DEF but not in the sites file: {listing(found - planned)}")
    if planned - found:
        report.fail("sites", f"clusters of the sites file without a cell in the DEF: {listing(planned - found)}")
    if found == planned:
        report.ok("sites", f"the DEF holds exactly the {len(planned)} clusters of the sites file")


def check_place(report, layout, plan, sites, present):
    units = layout.units
    radius = round(plan.radius * units)
    unplaced, far = [], []
    worst = (-1, None)
    for name, (cluster, _, _) in present.items():
        component = layout.spares[name]
        if component.status not in PLACED_STATES:
            unplaced.append(f"{name} {component.status}")
            continue
        x, y = site_point(sites[cluster], units)
        distance = abs(component.x - x) + abs(component.y - y)
        worst = max(worst, (distance, name))
        if distance > radius:
            far.append(f"{name} {distance / units:.3f} um")
    if unplaced:
        report.fail("place", f"{len(unplaced)} not PLACED or FIXED: {listing(unplaced)}")
    if far:
        report.fail("place", f"{len(far)} beyond {plan.radius} um of the site: {listing(far)}")
    if not present:
        report.fail("place", "no spare cell to check")
    elif not (unplaced or far):
        report.ok("place", f"{len(present)} cells placed within {plan.radius} um of their site, "
                           f"worst {worst[0] / units:.3f} um ({worst[1]})")


def check_ties(report, layout, plan, sites, masters, expected, present, tie_output, used):
    wanted = {}                              # (instance, pin): tie net
    by_net = defaultdict(set)
    lifted = set()                           # inputs of used cells that are off the tie net
    inputs = 0
    for name, (cluster, label, master) in expected.items():
        net = f"spare_{cluster_id(cluster)}_tie_lo"
        pins = [tie_output] if label == "tie" else signal_pins(masters, master, "INPUT")
        for pin in pins:
            wanted[(name, pin)] = net
            by_net[net].add((name, pin))
            if name in used and net not in layout.pin_nets.get((name, pin), []):
                lifted.add((name, pin))
        if label != "tie":
            inputs += len(pins)
    inputs -= len(lifted)

    faults = []
    for cluster in sites:
        net = f"spare_{cluster_id(cluster)}_tie_lo"
        held = layout.nets.get(net)
        if held is None:
            faults.append(f"net {net} is not in the DEF")
            continue
        lacking = by_net[net] - set(held) - lifted
        surplus = set(held) - by_net[net]
        if lacking:
            faults.append(f"net {net} lacks {listing(' '.join(key) for key in lacking)}")
        if surplus:
            faults.append(f"net {net} also holds {listing(' '.join(key) for key in surplus)}")

    connected = []
    opened = 0
    for name, (_, label, master) in sorted(present.items()):
        if label == "tie" or name in used:
            continue
        if layout.spares[name].master in masters:
            master = layout.spares[name].master
        for pin in signal_pins(masters, master, "OUTPUT"):
            shared = [net for net in layout.pin_nets.get((name, pin), []) if len(layout.nets[net]) > 1]
            if shared:
                connected.append(f"output {name} {pin} is on net {shared[0]} with "
                                 f"{len(layout.nets[shared[0]]) - 1} other pins")
            else:
                opened += 1
    stray = []
    for (name, pin), nets in sorted(layout.pin_nets.items()):
        if name in used:
            continue
        others = [net for net in nets if (name, pin) in wanted and net != wanted[(name, pin)]]
        if others:
            stray.append(f"{name} {pin} is also on net {others[0]}")

    for group in (faults, connected, stray):
        report.faults("ties", group)
    if not (faults or connected or stray) and used:
        report.ok("ties", f"{len(sites)} tie-low nets hold the {inputs} tied spare inputs and the tie output only, "
                          f"{opened} outputs of the other spares are open")
    elif not (faults or connected or stray):
        report.ok("ties", f"{len(sites)} tie-low nets hold the {inputs} spare inputs and the tie output only, "
                          f"{opened} spare outputs are open")


def check_used(report, layout, masters, expected, used):
    faults = []
    lifted = clocks = 0
    for name in used:
        if name not in expected:
            faults.append(f"{name} is not a spare cell of the plan")
            continue
        cluster, label, master = expected[name]
        if label == "tie":
            faults.append(f"{name} is the tie cell of cluster {cluster_id(cluster)}")
            continue
        if name not in layout.spares:
            faults.append(f"{name} is not in the DEF")
            continue
        if layout.spares[name].master in masters:
            master = layout.spares[name].master
        tie_net = f"spare_{cluster_id(cluster)}_tie_lo"

        for pin in signal_pins(masters, master, "OUTPUT"):
            nets = layout.pin_nets.get((name, pin), [])
            if len(nets) > 1:
                faults.append(f"output {name} {pin} is on {len(nets)} nets ({listing(nets)})")
            elif not nets or len(layout.nets[nets[0]]) < 2:
                faults.append(f"output {name} {pin} is open")

        pins = signal_pins(masters, master, "INPUT")
        tied = 0
        for pin in pins:
            nets = layout.pin_nets.get((name, pin), [])
            if len(nets) != 1:
                faults.append(f"input {name} {pin} is on {len(nets)} nets" + (f" ({listing(nets)})" if nets else ""))
            elif nets[0] == tie_net:
                tied += 1
                if pin in masters[master]["clocks"]:
                    faults.append(f"clock {name} {pin} is still on {tie_net}")
            elif TIE_NET.fullmatch(nets[0]):
                faults.append(f"input {name} {pin} is on {nets[0]}, the tie net of another cluster")
            elif len(layout.nets[nets[0]]) < 2:
                faults.append(f"input {name} {pin} is alone on net {nets[0]}")
            else:
                lifted += 1
                clocks += pin in masters[master]["clocks"]
        # A used cell whose inputs all stay tied drives a constant. The tie-high spare is there for that.
        if pins and tied == len(pins):
            faults.append(f"every input of {name} is still on {tie_net}")

    report.faults("used", faults)
    if not faults:
        report.ok("used", f"{len(used)} listed spare cells drive design nets, {lifted} of their inputs are off "
                          f"the tie nets ({clocks} clock)")


def check_region(report, layout, sites, masters, present):
    fences = {name: boxes for name, (kind, boxes) in layout.regions.items() if kind in (None, "FENCE")}
    used = {site.region for site in sites.values()}
    faults = [f"region {region} of the DEF has no cluster" for region in sorted(set(layout.regions) - used)]
    faults += [f"region {region} of the sites file is not in the DEF"
               for region in sorted(used - set(layout.regions) - {"core"})]
    for name, (cluster, _, master) in sorted(present.items()):
        component = layout.spares[name]
        if component.x is None:
            continue
        if component.master in masters:
            master = component.master
        x1, y1, x2, y2 = cell_box(component, masters, master, layout.units)
        region = sites[cluster].region
        if region == "core":
            inside = [fence for fence, boxes in sorted(fences.items())
                      if any(x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1 for bx1, by1, bx2, by2 in boxes)]
            if inside:
                faults.append(f"{name} of core cluster {cluster_id(cluster)} lies in {inside[0]}")
        elif region in layout.regions and not any(
                bx1 <= x1 and x2 <= bx2 and by1 <= y1 and y2 <= by2 for bx1, by1, bx2, by2 in layout.regions[region][1]):
            faults.append(f"{name} lies outside {region}")

    report.faults("region", faults)
    if not faults:
        fenced = sum(1 for site in sites.values() if site.region != "core")
        report.ok("region", f"clusters inside their fence {fenced}, in the core clear of every fence "
                            f"{len(sites) - fenced}, DEF regions with a cluster {len(layout.regions)}")


def check_reach(report, layout, plan, sites, broken):
    units = layout.units
    reach = round(plan.reach * units)
    points = [(cluster,) + site_point(sites[cluster], units) for cluster in sorted(sites) if cluster not in broken]
    figures = {
        "nearest": {},                       # register: (distance, cluster)
        "within": defaultdict(int),          # cluster: registers within reach
        "unit_count": defaultdict(int),
        "unit_worst": {},                    # unit: (distance, register)
        "unit_clusters": defaultdict(set),   # unit: clusters within reach of one of its registers
        "reached": {},                       # register: clusters within reach
    }
    nearest, within, reached = figures["nearest"], figures["within"], figures["reached"]
    unit_count, unit_worst, unit_clusters = figures["unit_count"], figures["unit_worst"], figures["unit_clusters"]
    unit_beyond = defaultdict(int)
    unplaced = []
    for name, component in layout.registers:
        if component.x is None:
            unplaced.append(name)
            continue
        unit = register_unit(name)
        unit_count[unit] += 1
        best = (float("inf"), None)
        reached[name] = []
        for cluster, x, y in points:
            distance = abs(component.x - x) + abs(component.y - y)
            if distance <= reach:
                within[cluster] += 1
                unit_clusters[unit].add(cluster)
                reached[name].append(cluster)
            if distance < best[0]:
                best = (distance, cluster)
        nearest[name] = best
        if best[0] > reach:
            unit_beyond[unit] += 1
        if unit not in unit_worst or best[0] > unit_worst[unit][0]:
            unit_worst[unit] = (best[0], name)

    def um(distance):
        return "no whole cluster" if distance == float("inf") else f"{distance / units:.3f} um"

    if not layout.registers:
        report.fail("reach", "no register in the DEF")
    if unplaced:
        report.fail("reach", f"{len(unplaced)} registers not placed: {listing(unplaced)}")
    if nearest:
        distance, name = max((best[0], name) for name, best in nearest.items())
        beyond = sum(unit_beyond.values())
        if beyond:
            report.fail("reach", f"{beyond} of {len(nearest)} registers beyond {plan.reach} um of a whole cluster, "
                                 f"worst {um(distance)} ({name})")
        else:
            report.ok("reach", f"{len(nearest)} registers, each within {plan.reach} um of a whole cluster, "
                               f"worst {um(distance)} ({name})")
        for unit in sorted(unit_count):
            distance, name = unit_worst[unit]
            if unit_beyond[unit]:
                report.fail(f"reach {unit}", f"{unit_beyond[unit]} of {unit_count[unit]} registers beyond "
                                             f"{plan.reach} um, worst {um(distance)} ({name})")
            else:
                report.ok(f"reach {unit}", f"{unit_count[unit]} registers, worst {um(distance)}")
    return figures


def evaluate(layout, plan, sites, masters, used=()):
    """Runs every item and returns the report with the figures that the spare map needs."""
    for label, master, _ in plan.cells:
        if master not in masters:
            raise InputError(f"master {master} of label {label} is not in the cell LEFs")
    if plan.tie_cell not in masters:
        raise InputError(f"tie cell {plan.tie_cell} is not in the cell LEFs")
    for master in {master for _, master, _ in plan.cells} | {plan.tie_cell}:
        unknown = [pin for pin, direction in masters[master]["pins"].items() if direction not in ("INPUT", "OUTPUT")]
        if unknown:
            raise InputError(f"{master} pins {', '.join(sorted(unknown))} are neither INPUT nor OUTPUT in the LEFs")
    tie_outputs = signal_pins(masters, plan.tie_cell, "OUTPUT")
    if len(tie_outputs) != 1:
        raise InputError(f"tie cell {plan.tie_cell} has outputs {tie_outputs}, one expected")

    expected = {}                            # name: (cluster, label, master)
    for cluster in sites:
        for label, master, count in plan.cells:
            for index in range(count):
                expected[f"spare_{cluster_id(cluster)}_{label}_{index}"] = (cluster, label, master)
        expected[f"spare_{cluster_id(cluster)}_tie"] = (cluster, "tie", plan.tie_cell)
    present = {name: info for name, info in expected.items() if name in layout.spares}

    report = Report()
    broken = check_content(report, layout, plan, sites, expected)
    check_sites(report, layout, sites)
    check_place(report, layout, plan, sites, present)
    check_ties(report, layout, plan, sites, masters, expected, present, tie_outputs[0], set(used))
    check_region(report, layout, sites, masters, present)
    figures = check_reach(report, layout, plan, sites, broken)
    if used:
        check_used(report, layout, masters, expected, used)

    figures["expected"] = expected
    figures["used"] = list(used)
    figures["area"] = sum(area_of(masters, component.master) for component in layout.spares.values()
                          if component.master in masters)
    return report, figures


def area_of(masters, master):
    width, height = masters[master]["size"] or (0.0, 0.0)
    return width * height


def run(def_path, settings_path, sites_path, lef_paths, used_path=None):
    plan = read_settings(settings_path)
    sites = read_sites(sites_path)
    used = read_used(used_path) if used_path else []
    masters = read_lefs(lef_paths)
    layout = read_def(def_path)
    report, figures = evaluate(layout, plan, sites, masters, used)
    return plan, sites, masters, layout, report, figures


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell clusters of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--lef", action="append", help="cell LEF, repeated (default: the ASAP7 R, L and SL LEFs)")
    parser.add_argument("--used", help="spare cells that a fix connects, one per line")
    args = parser.parse_args()

    try:
        plan, sites, _, layout, report, figures = run(args.def_path, args.settings, args.sites,
                                                      args.lef or CELL_LEFS, args.used)
    except InputError as error:
        print(f"SPARE FAIL: cannot read the inputs: {error}")
        return 2

    for line in report.lines:
        print(line)
    items = len(ITEMS) + (1 if args.used else 0)
    if report.failed:
        print(f"SPARE FAIL: {', '.join(report.failed)} ({items - len(report.failed)} of {items} items passed)")
        return 1
    worst = max(best[0] for best in figures["nearest"].values())
    used = f", {len(figures['used'])} of them used" if args.used else ""
    print(f"SPARE PASS: {len(sites)} clusters, {len(figures['expected'])} cells (tie cells included){used}, "
          f"{figures['area']:.4f} um2 of spare cells, {len(layout.registers)} registers within {plan.reach} um "
          f"(worst {worst / layout.units:.3f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
