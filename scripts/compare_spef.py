#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def total_capacitance(path):
    scale = None
    names = {}
    nets = {}
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) < 3 or words[2].upper() not in UNITS:
                    raise ValueError(f"{path}:{number}: unread unit line")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif re.match(r"\*\d+ ", line) and not nets:
                key, name = line.split()[:2]
                names[key] = name
            elif line.startswith("*D_NET"):
                words = line.split()
                try:
                    nets[names.get(words[1], words[1])] = float(words[2])
                except (IndexError, ValueError):
                    raise ValueError(f"{path}:{number}: unread net line")
    if scale is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    if not nets:
        raise ValueError(f"{path}: no net")
    return sum(nets.values()) * scale, len(nets)


def main():
    parser = argparse.ArgumentParser(description="Total net capacitance of two SPEF files")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent of the reference total")
    args = parser.parse_args()
    try:
        reference, reference_nets = total_capacitance(args.reference)
        candidate, candidate_nets = total_capacitance(args.candidate)
    except (OSError, ValueError) as error:
        print(f"SPEF FAIL: {error}")
        return 1
    difference = 100.0 * (candidate - reference) / reference
    print(f"{reference:.3f} pF on {reference_nets} nets  {args.reference}")
    print(f"{candidate:.3f} pF on {candidate_nets} nets  {args.candidate}")
    verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
    print(f"SPEF {verdict}: {difference:+.2f}% of the reference total, {args.tolerance}% allowed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
