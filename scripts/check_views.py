#!/usr/bin/env python3
"""Check the hand-off views against the final layout and against each other."""

import gzip
import re
import sys
from pathlib import Path

TOP = "dcc"
CORNERS = ["SS", "TT", "FF"]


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


# LIBERTY
def liberty_view(text, corner):
    if not re.search(rf"^\s*cell\s*\(\s*\"?{TOP}\"?\s*\)", text, re.M):
        fail(f"no cell {TOP} in the {corner} view")
    pins = set()
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M):
        pins.add(match.group(1))
    for match in re.finditer(r"^\s*bus\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M):
        pins.add(match.group(1))
    clock_to_output = {}
    for match in re.finditer(r"pin\(\"?([^\")]+)\"?\)\s*\{\s*direction : output;(.*?)\n    \}", text, re.S):
        first = re.search(r"timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values\(\"([\d.]+)", match.group(2), re.S)
        if first:
            clock_to_output[match.group(1)] = float(first.group(1))
    if not clock_to_output:
        fail(f"no clock-to-output arc in the {corner} view")
    return pins, clock_to_output


def main():
    if len(sys.argv) != 3:
        fail("usage: check_views.py HANDOFF_DIR FINAL_DEF")
    folder = Path(sys.argv[1])
    layout = read_text(Path(sys.argv[2]))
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
        worst = max(clock_to_output.values())
        print(f"views: {corner} {len(clock_to_output)} outputs, clock to output up to {worst:.1f} ps")

    # A fast view with the slow corner's delays would hide hold misses at the
    # top, so every output must be faster from SS to TT to FF.
    for output in delays["SS"]:
        ordered = [delays[corner].get(output) for corner in CORNERS]
        if None in ordered:
            fail(f"{output} lacks an arc in a view")
        if not ordered[0] > ordered[1] > ordered[2]:
            fail(f"{output} clock to output is not ordered SS > TT > FF: {ordered}")
    print("views: PASS")


if __name__ == "__main__":
    main()
