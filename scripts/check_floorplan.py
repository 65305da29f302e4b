#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

# TARGETS
UTILIZATION = 0.54
# The outline is frozen, so the utilization follows the netlist. One row of
# the core (200.016 x 0.27 um, 54 um2) is 0.16 points. The band allows half a
# row for the rounding of the frozen outline and one row of cells for netlist
# changes since the freeze. Beyond it the outline is a plan decision.
UTILIZATION_TOLERANCE = 0.0025
ROW_HEIGHT_UM = 0.27
MACRO_MASTER = "fakeram_256x128"
MACRO_COUNT = 8
MACRO_ORIENTATIONS = {"N", "FN"}            # R0 and MY
MIN_CHANNEL_UM = 14.0
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
LAYER_ORDER = [f"M{n}" for n in range(1, 10)]
CHAIN_COUNT = 16
CHAINS_PER_DOMAIN = {"dq0_clk": 1, "dq1_clk": 1, "ca_clk": 1, "apb_clk": 1, "core_clk": 12}
LANE_CLOCKS = {"dq0_clk", "dq1_clk", "ca_clk"}
LANES_NORTH_TO_SOUTH = ["dq0", "ca", "dq1"]
SYNC_NAME = re.compile(r"\.(meta_q|sync_q)(\[\d+\])*(\$.*)?$")
SETTINGS = [
    "die_box", "core_box", "core_utilization", "macro_halo", "min_signal_layer", "max_signal_layer",
    "scan_chain_domain", "macro_pair_regex", "macro_pair_order",
    "tech_lef", "cell_lefs", "macro_lefs",
]


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, what):
        if condition:
            self.passes += 1
            print(f"ok    {what}")
        else:
            self.failures.append(what)
            print(f"FAIL  {what}")


# SETTINGS
def read_settings(root):
    """Sources the flow settings in tclsh and returns the values the targets bind."""
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    for name in ("PNR_DIR", "PNR_NETLIST", "PNR_SDC"):
        env.setdefault(name, "")
    script = "source flow/settings.tcl\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            cwd=root, env=env, timeout=60)
    if result.returncode != 0:
        raise RuntimeError("flow/settings.tcl: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF
def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "regions": {},
              "special_layers": defaultdict(set), "wire_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, count_x, count_y, step_x, step_y))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "location": None, "orientation": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orientation"] = words[index + 5]
        design["components"][unescape(words[1])] = component

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "location": None, "direction": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][unescape(words[1])] = pin

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = members
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", " ".join(words[index:])):
            design["wire_layers"].add(layer)

    for words in statements(section("SPECIALNETS")):
        if words[0] != "-":
            continue
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", " ".join(words)):
            design["special_layers"][words[1]].add(layer)

    for words in statements(section("REGIONS")):
        if words[0] != "-":
            continue
        numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
        design["regions"][words[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
    return design


def unescape(name):
    return name.replace("\\", "")


# GEOMETRY
def component_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    xs = [row[0] for row in design["rows"]] + [row[0] + row[2] * row[4] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    height = max(row[5] for row in design["rows"]) or 270
    return (min(xs), min(ys), max(xs), max(ys) + height)


def area_of(design, masters, include):
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and include(master):
            total += master["size"][0] * master["size"][1]
    return total


def is_standard(master):
    return master["class"].startswith("CORE") and "WELLTAP" not in master["class"] \
        and "ENDCAP" not in master["class"]


def is_tap(master):
    return "WELLTAP" in master["class"] or "ENDCAP" in master["class"]


def is_macro(master):
    return master["class"].startswith("BLOCK")


# CHECKS
def check_settings(check, settings):
    check.expect(abs(float(settings["core_utilization"]) - UTILIZATION) < 1e-9,
                 f"settings: core utilization {settings['core_utilization']} is {UTILIZATION}")
    check.expect(float(settings["macro_halo"]) > 0, f"settings: macro halo {settings['macro_halo']} um")
    low, high = settings["min_signal_layer"], settings["max_signal_layer"]
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"settings: signal layers {low} to {high} within M1 to M7")
    domains = settings["scan_chain_domain"].split()
    assignment = dict(zip(domains[0::2], domains[1::2]))
    counts = defaultdict(int)
    for domain in assignment.values():
        counts[domain] += 1
    check.expect(len(assignment) == CHAIN_COUNT and dict(counts) == CHAINS_PER_DOMAIN,
                 f"settings: {len(assignment)} chains by domain {dict(counts)}")
    return {int(chain): domain for chain, domain in assignment.items()}


def check_utilization(check, design, masters, settings):
    units = design["units"]
    core = core_box(design)
    die = design["die"]
    for name, box in (("die", die), ("core", core)):
        expected = [round(float(value) * units) for value in settings[f"{name}_box"].split()]
        check.expect(list(box) == expected,
                     f"start: {name} box {' '.join(f'{value / units:g}' for value in box)} um "
                     f"is the frozen outline")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cells = area_of(design, masters, is_standard)
    macros = area_of(design, masters, is_macro)
    taps = area_of(design, masters, is_tap)
    utilization = (cells + macros) / core_area
    width_um = (core[2] - core[0]) / units
    rows = round((core[3] - core[1]) / units / ROW_HEIGHT_UM)
    sized_rows = round((cells + macros) / UTILIZATION / width_um / ROW_HEIGHT_UM)
    print(f"note  start: {rows} rows frozen; sizing this netlist at {100 * UTILIZATION:.0f}% "
          f"would give {sized_rows} rows ({sized_rows * ROW_HEIGHT_UM:.2f} um)")
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"start: utilization {100 * utilization:.2f}% of {core_area:.0f} um2 "
                 f"(cells {cells:.0f}, macros {macros:.0f}; with taps "
                 f"{100 * (cells + macros + taps) / core_area:.2f}%)")
    width, height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    check.expect(max(width, height) / min(width, height) <= 1.3,
                 f"start: core {width:.2f} x {height:.2f} um, aspect {max(width, height) / min(width, height):.2f}")


def check_macros(check, design, masters, settings):
    units = design["units"]
    core = core_box(design)
    macros = {name: component for name, component in design["components"].items()
              if component["master"] == MACRO_MASTER}
    check.expect(len(macros) == MACRO_COUNT, f"macros: {len(macros)} of {MACRO_MASTER}")
    boxes = {name: component_box(component, masters, units) for name, component in macros.items()}
    for name, component in sorted(macros.items()):
        check.expect(component["orientation"] in MACRO_ORIENTATIONS,
                     f"macros: {name} orientation {component['orientation']} is R0 or MY")
        check.expect(boxes[name][3] == core[3], f"macros: {name} flush with the north core edge")

    pair_regex = re.compile(settings["macro_pair_regex"])
    order = settings["macro_pair_order"].split()
    pairs = defaultdict(dict)
    for name in macros:
        match = pair_regex.search(name)
        if match:
            half, pair = match.groups()
            pairs[int(pair)][half] = name
    check.expect(sorted(pairs) == [0, 1, 2, 3] and all(len(pairs[p]) == 2 for p in pairs),
                 "macros: four pairs of a low and a high macro")
    west_to_east = sorted(macros, key=lambda name: boxes[name][0])
    for pair, halves in sorted(pairs.items()):
        if len(halves) != 2:
            continue
        west, east = halves[order[0]], halves[order[1]]
        channel = (boxes[east][0] - boxes[west][2]) / units
        check.expect(macros[west]["orientation"] == "FN" and macros[east]["orientation"] == "N"
                     and channel >= MIN_CHANNEL_UM and west_to_east[2 * pair] == west
                     and west_to_east[2 * pair + 1] == east,
                     f"macros: pair {pair} faces a channel of {channel:.2f} um, pins inward")

    halo = round(float(settings["macro_halo"]) * units)
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or is_macro(master) or component["location"] is None:
            continue
        box = component_box(component, masters, units)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    check.expect(not intruders, f"macros: no cell in the {settings['macro_halo']} um keep-out "
                                f"({len(intruders)} inside{', such as ' + intruders[0] if intruders else ''})")
    rows_inside = 0
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        row = (x, y, x + count_x * step_x, y + 270)
        if any(overlaps(row, keepout) for keepout in keepouts):
            rows_inside += 1
    check.expect(rows_inside == 0, f"macros: no row in a keep-out ({rows_inside} inside)")
    return min(box[1] for box in boxes.values()) if boxes else core[3]


def side_of(pin, die):
    x, y = pin["location"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(check, design, chain_domains, macro_bottom):
    die = design["die"]
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    pins = {name: pin for name, pin in design["pins"].items() if name not in supplies}
    unplaced = [name for name, pin in pins.items() if pin["location"] is None]
    check.expect(not unplaced, f"pins: all {len(pins)} placed")
    if unplaced:
        return
    wanted = {}
    for name in pins:
        if re.match(r"(dq0_|dq1_|ca_)", name):
            wanted[name] = "west"
        elif re.match(r"(trace_|apb_)", name):
            wanted[name] = "east"
        elif name in ("core_clk", "core_rst_n"):
            wanted[name] = "south"
        elif name == "scan_en":
            wanted[name] = "east"
        else:
            match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
            if match:
                domain = chain_domains.get(int(match.group(2)))
                wanted[name] = "west" if domain in LANE_CLOCKS else "east"
    misplaced = [f"{name} on {side_of(pins[name], die)}" for name, side in sorted(wanted.items())
                 if side_of(pins[name], die) != side]
    unknown = sorted(set(pins) - set(wanted))
    check.expect(not misplaced and not unknown,
                 f"pins: every port on its side ({len(misplaced)} wrong"
                 f"{', such as ' + misplaced[0] if misplaced else ''}; {len(unknown)} unknown)")

    above = [name for name in pins if re.match(r"(dq0_|dq1_|ca_|trace_|apb_)", name)
             and pins[name]["location"][1] >= macro_bottom]
    check.expect(not above, f"pins: lane, trace and APB pins under the macro row ({len(above)} above)")

    spans = {}
    for lane in LANES_NORTH_TO_SOUTH:
        ys = [pin["location"][1] for name, pin in pins.items() if name.startswith(lane + "_")]
        spans[lane] = (min(ys), max(ys))
    ordered = all(spans[LANES_NORTH_TO_SOUTH[i]][0] > spans[LANES_NORTH_TO_SOUTH[i + 1]][1]
                  for i in range(len(LANES_NORTH_TO_SOUTH) - 1))
    check.expect(ordered, "pins: lanes dq0, ca, dq1 from north to south")

    middle = (die[0] + die[2]) / 2
    reach = 0.1 * (die[2] - die[0])
    central = all(abs(pins[name]["location"][0] - middle) <= reach for name in ("core_clk", "core_rst_n"))
    check.expect(central, "pins: core_clk and core_rst_n at the middle of the south edge")

    for lane in LANES_NORTH_TO_SOUTH:
        fence = design["regions"].get(f"fence_{lane}")
        clock = pins.get(f"{lane}_clk")
        inside = bool(fence) and clock is not None and \
            any(box[1] <= clock["location"][1] <= box[3] and box[0] == design["rows"][0][0] for box in fence)
        check.expect(inside, f"fences: {lane} fenced on the west edge beside its clock pin")

    layers = {pin["layer"] for pin in pins.values()}
    check.expect(layers <= set(SIGNAL_LAYERS), f"layers: signal pins on {sorted(layers)}")
    layers = {pin["layer"] for pin in supplies.values()}
    check.expect(bool(supplies) and layers <= set(SUPPLY_LAYERS), f"layers: supply pins on {sorted(layers)}")


def check_layers(check, design):
    check.expect(design["wire_layers"] <= set(SIGNAL_LAYERS),
                 f"layers: signal wires on {sorted(design['wire_layers']) or 'none yet'}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        check.expect(set(SUPPLY_LAYERS) <= layers, f"layers: {net} mesh on {sorted(layers & set(SUPPLY_LAYERS))}")


# SCAN
def check_chains(check, design, masters, chain_domains):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    pin_nets = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance == "PIN":
                pin_nets[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = masters[components[instance]["master"]]
            pin_nets[(instance, pin)] = net
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def is_repeater(instance):
        master = components[instance]["master"]
        return re.match(r"(BUF|INV|HB)", master) is not None

    def clock_domain(instance):
        net = pin_nets.get((instance, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            for pin in ("CLK", "A"):
                if (inst, pin) in pin_nets and (masters[components[inst]["master"]]["pins"].get("GCLK")
                                                or is_repeater(inst)):
                    net = pin_nets[(inst, pin)]
                    break
            else:
                return None
        return None

    def next_stops(net):
        """Scan inputs and scan outputs reached from a net through repeaters."""
        found = []
        queue = deque([(net, 0)])
        while queue:
            current, depth = queue.popleft()
            for instance, pin in loads.get(current, []):
                if pin == "SI":
                    found.append(instance)
                elif is_repeater(instance) and depth < 6:
                    output = next((p for p, d in masters[components[instance]["master"]]["pins"].items()
                                   if d == "OUTPUT"), None)
                    if (instance, output) in pin_nets:
                        queue.append((pin_nets[(instance, output)], depth + 1))
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" and pin.startswith("scan_out["):
                    found.append(pin)
        return found

    scan_flops = {name for name, component in components.items()
                  if "SI" in masters.get(component["master"], {"pins": {}})["pins"]}
    stitched = any(stop in scan_flops for chain in range(CHAIN_COUNT)
                   for stop in next_stops(pin_nets.get(f"scan_in[{chain}]")))
    check.expect(len(scan_flops) > 0, f"scan: {len(scan_flops)} scan flops")
    if not stitched:
        check.expect(False, "scan: chains stitched")
        return

    on_chain = set()
    for chain in range(CHAIN_COUNT):
        net = pin_nets.get(f"scan_in[{chain}]")
        flops = []
        end = None
        problem = None
        while net is not None:
            stops = next_stops(net)
            if len(stops) != 1:
                problem = f"{len(stops)} successors after {flops[-1] if flops else 'scan_in'}"
                break
            stop = stops[0]
            if stop.startswith("scan_out["):
                end = stop
                break
            if stop in on_chain or stop in flops:
                problem = f"{stop} twice"
                break
            flops.append(stop)
            net = pin_nets.get((stop, "QN"))
        domains = {clock_domain(flop) for flop in flops}
        syncs = [flop for flop in flops if SYNC_NAME.search(flop)]
        complete = problem is None and end == f"scan_out[{chain}]"
        check.expect(complete and len(flops) > 0,
                     f"scan: chain {chain} runs from scan_in to {end} over {len(flops)} flops"
                     f"{' (' + problem + ')' if problem else ''}")
        check.expect(domains == {chain_domains.get(chain)},
                     f"scan: chain {chain} in one domain {sorted(str(d) for d in domains)}")
        check.expect(not syncs, f"scan: chain {chain} holds no synchronizer stage"
                                f"{' (' + syncs[0] + ')' if syncs else ''}")
        on_chain.update(flops)
    missing = sorted(scan_flops - on_chain)
    check.expect(not missing, f"scan: every scan flop on a chain ({len(missing)} off"
                              f"{', such as ' + missing[0] if missing else ''})")
    syncs_scanned = sorted(flop for flop in scan_flops if SYNC_NAME.search(flop))
    check.expect(not syncs_scanned, f"scan: no synchronizer stage is a scan flop ({len(syncs_scanned)})")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed layout")
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--start-def", help="layout at the start of placement, after the scan swap "
                                            "(default: 2_scan_swap.def beside --def)")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    start = arguments.start_def or os.path.join(os.path.dirname(arguments.placed), "2_scan_swap.def")

    check = Checker()
    try:
        settings = read_settings(root)
        masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
        chain_domains = check_settings(check, settings)
        check_utilization(check, read_def(start), masters, settings)
        design = read_def(arguments.placed)
        macro_bottom = check_macros(check, design, masters, settings)
        check_pins(check, design, chain_domains, macro_bottom)
        check_layers(check, design)
        check_chains(check, design, masters, chain_domains)
    except Exception as error:
        # A check that cannot run counts as failed.
        check.expect(False, f"check ran to the end ({type(error).__name__}: {error})")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
