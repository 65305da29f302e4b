#!/usr/bin/env python3
import argparse
import re
import sys

# ASAP7 cell names end in the threshold voltage: _R, _L or _SL.
CELL = re.compile(r"^(\S+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_masters(path):
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif inside and words[0] == "-" and len(words) > 2:
                masters.append(words[2])
    raise ValueError("no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a layout")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="percent of all cells")
    args = parser.parse_args()

    try:
        masters = read_masters(args.def_file)
    except (OSError, ValueError) as error:
        print(f"SLVT share: cannot read {args.def_file}: {error}")
        return 1

    # Taps, fillers and decaps carry no logic and stay out of the count, as
    # do the macros.
    count = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            count[match.group(2)] += 1
    total = sum(count.values())
    if total == 0:
        print(f"SLVT share: {args.def_file} holds no standard cells")
        return 1

    share = 100.0 * count["SL"] / total
    verdict = "ok" if share <= args.limit else "FAIL"
    print(f"SLVT share: {count['SL']} of {total} cells, {share:.1f}% (limit {args.limit:g}%) {verdict}; "
          f"RVT {count['R']}, LVT {count['L']}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
