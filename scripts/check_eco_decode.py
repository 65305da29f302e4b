#!/usr/bin/env python3
import argparse
import re
import sys

GATES = {
    "INV": lambda p: 1 - p["A"],
    "AND2": lambda p: p["A"] & p["B"],
    "AND3": lambda p: p["A"] & p["B"] & p["C"],
    "OR2": lambda p: p["A"] | p["B"],
    "OR3": lambda p: p["A"] | p["B"] | p["C"],
    "NAND2": lambda p: 1 - (p["A"] & p["B"]),
    "NAND3": lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "NOR2": lambda p: 1 - (p["A"] | p["B"]),
    "NOR3": lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "AO21": lambda p: (p["A1"] & p["A2"]) | p["B"],
    "AO22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "AO32": lambda p: (p["A1"] & p["A2"] & p["A3"]) | (p["B1"] & p["B2"]),
}


def read_cells(path):
    text = open(path).read()
    block = re.search(r"^set cells \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        raise ValueError(f"no cell list in {path}")
    cells = []
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\w+)\s+\{([^}]*)\}\s+(\w+)\s*", line)
        if not match:
            raise ValueError(f"unparsed cell line: {line.strip()}")
        role, master, pins, output = match.groups()
        base = re.match(r"([A-Z]+\d*)x", master)
        if not base or base.group(1) not in GATES:
            raise ValueError(f"no function for {master}")
        words = pins.split()
        if len(words) % 2:
            raise ValueError(f"odd pin list for {role}")
        cells.append((role, base.group(1), dict(zip(words[::2], words[1::2])), output))
    if not cells:
        raise ValueError("empty cell list")
    return cells


# The Registers table of the interface note, rows "0xNNN" or "0xNNN to 0xMMM".
def read_map(path):
    text = open(path).read()
    table = re.search(r"^\.\. list-table:: Registers\n(.*?)\n\S", text, re.S | re.M)
    if not table:
        raise ValueError(f"no Registers table in {path}")
    words = set()
    for first, last in re.findall(r"^\s*\* - (0x[0-9A-Fa-f]+)(?: to (0x[0-9A-Fa-f]+))?\s*$", table.group(1), re.M):
        low = int(first, 16) >> 2
        high = int(last or first, 16) >> 2
        words.update(range(low, high + 1))
    if not words:
        raise ValueError("no address in the Registers table")
    return words


def evaluate(cells, word, down_n):
    values = {"down_n": down_n}
    for bit in range(2, 12):
        values[f"p{bit}"] = (word >> (bit - 2)) & 1
    for role, base, pins, output in cells:
        try:
            inputs = {pin: values[signal] for pin, signal in pins.items()}
        except KeyError as missing:
            raise ValueError(f"{role} reads {missing} before it is driven")
        values[output] = GATES[base](inputs)
    return values[cells[-1][3]]


def main():
    parser = argparse.ArgumentParser(description="ECO decode cells against the register map")
    parser.add_argument("--cells", default="eco/eco1_edit.tcl")
    parser.add_argument("--map", default="doc/interface.rst")
    args = parser.parse_args()
    try:
        cells = read_cells(args.cells)
        mapped = read_map(args.map)
        wrong = []
        for word in range(1024):
            if evaluate(cells, word, 1) != (word in mapped):
                wrong.append(word)
            if evaluate(cells, word, 0) != 0:
                wrong.append(word)
    except (OSError, ValueError) as error:
        print(f"ECO DECODE FAIL: {error}")
        return 1
    print(f"{len(cells)} cells, {len(mapped)} mapped and {1024 - len(mapped)} unmapped words")
    if wrong:
        shown = ", ".join(f"0x{word << 2:03X}" for word in sorted(set(wrong))[:8])
        print(f"ECO DECODE FAIL: {len(set(wrong))} addresses decoded wrongly ({shown})")
        return 1
    print("ECO DECODE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
