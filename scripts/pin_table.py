#!/usr/bin/env python3
"""Prints the pins of a routed DEF by interface as an RST table: side, layers, span and order."""

import re
import sys
from collections import defaultdict

GROUPS = [
    ("DQ0 lane", ["dq0_clk", "dq0_rst_n", "dq0_data", "dq0_dmi"]),
    ("CA lane", ["ca_clk", "ca_rst_n", "ca_data", "ca_cs"]),
    ("DQ1 lane", ["dq1_clk", "dq1_rst_n", "dq1_data", "dq1_dmi"]),
    ("Core clock and reset", ["core_clk", "core_rst_n"]),
    ("Trace stream", ["trace_data", "trace_valid", "trace_ready"]),
    ("APB", ["apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
             "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"]),
    ("Scan", ["scan_en", "scan_in", "scan_out"]),
]


def fail(message):
    print(f"pin table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section.group(1), re.M | re.S):
        name, body = match.group(1).replace("\\", ""), match.group(2)
        if "+ SPECIAL" in body:
            continue
        layer = re.search(r"\+ LAYER (\w+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not layer or not place:
            fail(f"pin {name} has no layer or location")
        pins[name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    if not pins:
        fail(f"no signal pins in {path}")
    return die, pins


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def describe(bus, names, side, pins):
    along = 2 if side in ("west", "east") else 1
    coordinates = [pins[name][along] for name in names]
    layers = "/".join(sorted({pins[name][0] for name in names}))
    span = f"{min(coordinates):.2f} to {max(coordinates):.2f}"
    bits = [bit_of(name) for name in names]
    if bits[0] is None:
        return bus, side, layers, span, ""
    label = f"{bus}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{bus}[{bits[0]}]"
    axis = "y" if along == 2 else "x"
    if len(names) == 1:
        order = ""
    elif all(a < b for a, b in zip(coordinates, coordinates[1:])):
        order = f"rising bit with {axis}"
    elif all(a > b for a, b in zip(coordinates, coordinates[1:])):
        order = f"falling bit with {axis}"
    else:
        order = "interleaved"
    return label, side, layers, span, order


def print_table(headers, rows):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def print_order(die, pins):
    """Every signal pin by side, north to south on the west and east edges, west to east on the others."""
    by_side = defaultdict(list)
    for name, (layer, x, y) in pins.items():
        by_side[side_of(x, y, die)].append((name, layer, x, y))
    for side in ("west", "east", "south", "north"):
        if not by_side[side]:
            continue
        vertical = side in ("west", "east")
        members = sorted(by_side[side], key=lambda pin: -pin[3] if vertical else pin[2])
        print(f"\n{side.capitalize()} edge\n{'~' * (len(side) + 5)}\n")
        print_table(("Pin", "Layer", "y (um)" if vertical else "x (um)"),
                    [(name, layer, f"{y if vertical else x:.3f}") for name, layer, x, y in members])


def main():
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[1] != "--order"):
        fail("usage: pin_table.py [--order] FINAL_DEF")
    die, pins = read_pins(sys.argv[-1])
    if sys.argv[1] == "--order":
        print_order(die, pins)
        return
    by_bus = defaultdict(list)
    for name in pins:
        by_bus[bus_of(name)].append(name)
    listed = {bus for _, buses in GROUPS for bus in buses}
    unlisted = sorted(set(by_bus) - listed)
    if unlisted:
        fail(f"pins of no interface: {', '.join(unlisted)}")

    rows = []
    for group, buses in GROUPS:
        for bus in buses:
            if bus not in by_bus:
                fail(f"no pin {bus}")
            names = sorted(by_bus[bus], key=lambda name: bit_of(name) or 0)
            by_side = defaultdict(list)
            for name in names:
                by_side[side_of(pins[name][1], pins[name][2], die)].append(name)
            for side, members in by_side.items():
                rows.append((group, *describe(bus, members, side, pins)))

    print_table(("Interface", "Pins", "Side", "Layers", "Span (um)", "Order"), rows)


if __name__ == "__main__":
    main()
