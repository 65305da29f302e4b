#!/usr/bin/env python3
"""Split the moves of the lane data sheet into data path, capture clock and library parts."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

LANES = ("dq0", "ca", "dq1")
CORNERS = ("SS", "FF")
CHECKS = ("max", "min")
CHECK_NAMES = {"max": "setup", "min": "hold"}
COLUMNS = ("pin", "lane", "corner", "check", "register", "clock_arrival", "data_arrival", "input_delay",
           "data_delay", "library_time", "uncertainty", "requirement", "datasheet", "clock_gates")
FIGURES = ("clock_arrival", "data_arrival", "input_delay", "data_delay", "library_time", "uncertainty",
           "requirement", "datasheet")
MOVE_LINE = re.compile(r"^- Lane (\S+): (\S+) (SS|FF) (setup|hold) moves by ")
SUM_TOLERANCE = 0.2  # ps
SHEET_TOLERANCE = 0.2  # ps, between the rounded figures' move and the measured one


class MoveError(Exception):
    pass


# INPUTS
def read_paths(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise MoveError(f"cannot read {path}: {error.strerror if isinstance(error, OSError) else error}")
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise MoveError(f"{path}:1: heading is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        cells = line.split("\t")
        if len(cells) != len(COLUMNS):
            raise MoveError(f"{path}:{number}: {len(cells)} cells where {len(COLUMNS)} are expected: {line}")
        row = dict(zip(COLUMNS, cells))
        if row["lane"] not in LANES or row["corner"] not in CORNERS or row["check"] not in CHECKS:
            raise MoveError(f"{path}:{number}: unknown lane, corner or check: {line}")
        for name in FIGURES:
            try:
                row[name] = float(row[name])
            except ValueError:
                raise MoveError(f"{path}:{number}: {name} '{row[name]}' is not a number")
            if not math.isfinite(row[name]):
                raise MoveError(f"{path}:{number}: {name} is {row[name]}")
        key = (row["pin"], row["corner"], row["check"])
        if key in rows:
            raise MoveError(f"{path}:{number}: {' '.join(key)} given twice")
        rows[key] = row
    if not rows:
        raise MoveError(f"{path}: no rows")
    return rows


def read_compare_moves(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise MoveError(f"cannot read {path}: {error.strerror if isinstance(error, OSError) else error}")
    moves = set()
    listed = False
    for line in lines:
        if line.startswith("Figures that move by more than"):
            listed = True
        match = MOVE_LINE.match(line)
        if match:
            lane, pin, corner, check = match.groups()
            moves.add((pin, corner, "max" if check == "setup" else "min"))
    if not listed:
        raise MoveError(f"{path}: no list of the figures that move")
    return moves


# MOVES
def parts(before, after):
    """Move of the requirement and its parts, with the signs of the requirement."""
    sign = 1 if before["check"] == "max" else -1
    data = sign * (after["data_delay"] - before["data_delay"])
    clock = -sign * (after["clock_arrival"] - before["clock_arrival"])
    library = after["library_time"] - before["library_time"]
    uncertainty = after["uncertainty"] - before["uncertainty"]
    return data, clock, library, uncertainty


def find_moves(before, after, threshold):
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    if only_before or only_after:
        key, side = (only_before[0], "before") if only_before else (only_after[0], "after")
        count = len(only_before) + len(only_after)
        raise MoveError(f"{' '.join(key)} is measured in the {side} build only "
                        f"({count} pin, corner and check rows differ)")
    moves = []
    for key in sorted(before, key=order):
        old, new = before[key], after[key]
        if old["lane"] != new["lane"]:
            raise MoveError(f"{key[0]} is in lane {old['lane']} before and {new['lane']} after")
        sheet_move = new["datasheet"] - old["datasheet"]
        if abs(sheet_move) <= threshold + 1e-9:
            continue
        move = new["requirement"] - old["requirement"]
        data, clock, library, uncertainty = parts(old, new)
        total = data + clock + library + uncertainty
        if abs(total - move) > SUM_TOLERANCE:
            raise MoveError(f"{' '.join(key)}: the parts add up to {total:+.2f} ps, the move is {move:+.2f} ps")
        if abs(sheet_move - move) > SHEET_TOLERANCE:
            raise MoveError(f"{' '.join(key)}: the data sheets move by {sheet_move:+.1f} ps, "
                            f"the measured requirement by {move:+.2f} ps")
        moves.append(dict(key=key, lane=old["lane"], before=old, after=new, move=move, data=data, clock=clock,
                          library=library, uncertainty=uncertainty))
    return moves


def order(key):
    pin, corner, check = key
    lane = pin.split("_", 1)[0]
    numbers = [int(text) for text in re.findall(r"\d+", pin[len(lane):])]
    return (LANES.index(lane) if lane in LANES else len(LANES), CORNERS.index(corner), CHECKS.index(check),
            re.sub(r"\[\d+\]", "", pin), numbers)


def gate_count(row):
    return 0 if row["clock_gates"] == "-" else len(row["clock_gates"].split(","))


# REPORT
def table(headers, rows):
    widths = [max([len(word) for word in column] + [len(row[index]) for row in rows])
              for index, column in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    heading = [line(cells) for cells in zip(*headers) if any(cells)]
    return [rule] + heading + [rule] + [line(row) for row in rows] + [rule, ""]


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def lane_means(before, after):
    rows = []
    for lane in LANES:
        for corner in CORNERS:
            for check in CHECKS:
                keys = [key for key in before if before[key]["lane"] == lane and key[1:] == (corner, check)]
                if not keys:
                    raise MoveError(f"no {lane} rows at {corner} {check}")
                cells = [lane, corner, CHECK_NAMES[check], str(len(keys))]
                for name in ("clock_arrival", "data_delay", "requirement"):
                    cells += [f"{mean([build[key][name] for key in keys]):.1f}" for build in (before, after)]
                cells += [f"{mean([gate_count(build[key]) for key in keys]):.2f}" for build in (before, after)]
                rows.append(cells)
    return rows


def move_summary(moves):
    groups = defaultdict(list)
    for move in moves:
        groups[(move["lane"], move["key"][1], move["key"][2])].append(move)
    rows = []
    for lane in LANES:
        for corner in CORNERS:
            for check in CHECKS:
                group = groups.get((lane, corner, check), [])
                if not group:
                    continue
                clock_led = sum(1 for move in group if abs(move["clock"]) > abs(move["data"]))
                rows.append([lane, corner, CHECK_NAMES[check], str(len(group)),
                             f"{min(move['move'] for move in group):+.1f}",
                             f"{max(move['move'] for move in group):+.1f}",
                             f"{mean([move['move'] for move in group]):+.1f}",
                             f"{mean([move['data'] for move in group]):+.1f}",
                             f"{mean([move['clock'] for move in group]):+.1f}",
                             f"{mean([move['library'] + move['uncertainty'] for move in group]):+.1f}",
                             str(len(group) - clock_led), str(clock_led),
                             str(sum(1 for move in group if move["before"]["register"] != move["after"]["register"]))])
    return rows


def move_rows(moves):
    rows = []
    for move in moves:
        old, new = move["before"], move["after"]
        pin, corner, check = move["key"]
        rows.append([pin, corner, CHECK_NAMES[check],
                     f"{old['requirement']:.1f}", f"{new['requirement']:.1f}", f"{move['move']:+.1f}",
                     f"{old['data_delay']:.1f}", f"{new['data_delay']:.1f}",
                     f"{old['clock_arrival']:.1f}", f"{new['clock_arrival']:.1f}",
                     f"{old['library_time']:.1f}", f"{new['library_time']:.1f}",
                     f"{move['data']:+.1f}", f"{move['clock']:+.1f}", f"{move['library'] + move['uncertainty']:+.1f}",
                     f"{gate_count(old)}/{gate_count(new)}"])
    return rows


def write_report(path, before_path, after_path, before, after, moves, threshold, compare_path):
    text = [f".. generated by scripts/lane_path_moves.py from {before_path} and {after_path}", "",
            "Lane requirement moves", "======================", "",
            f"Each lane input pin's setup and hold requirement, as in the data sheet, is the data delay from "
            f"the pin to its capture register's D pin, less (setup) or plus (hold) the capture clock's arrival "
            f"at the register's clock pin counted from the lane clock edge at its port, plus the library setup "
            f"or hold time and the clock uncertainty. Both builds were measured at each corner in a session "
            f"of its own. A requirement that moves by more than {threshold:.1f} ps in the data sheets is split "
            f"below into its data part (the change of the data delay, negated for hold), its clock part (the "
            f"change of the clock arrival, negated for setup) and its library part (the change of the library "
            f"time and of the uncertainty). The parts add up to the move within {SUM_TOLERANCE:.1f} ps for "
            f"every pin. Times are in ps."]
    if compare_path:
        text += ["", f"The moved figures are the same as the setup and hold moves listed in {compare_path}."]
    text += ["", "Lane means", "----------", "",
             "Means over all input pins of the lane, in both builds. Gates is the mean number of clock gates "
             "on the capture clock path.", ""]
    text += table([["Lane", "", ""], ["Corner", "", ""], ["Check", "", ""], ["Pins", "", ""],
                   ["Clock", "arrival", "before"], ["Clock", "arrival", "after"],
                   ["Data", "delay", "before"], ["Data", "delay", "after"],
                   ["Require-", "ment", "before"], ["Require-", "ment", "after"],
                   ["Gates", "", "before"], ["Gates", "", "after"]], lane_means(before, after))
    summary = move_summary(moves)
    clock_led = sum(int(row[11]) for row in summary)
    text += ["Moves by lane", "-------------", "",
             f"{len(moves)} figures move by more than {threshold:.1f} ps, {len(moves) - clock_led} of them led by "
             f"the data part and {clock_led} by the clock part. Parts are means over the moved pins.", ""]
    text += table([["Lane", ""], ["Corner", ""], ["Check", ""], ["Moved", ""], ["Least", "move"],
                   ["Most", "move"], ["Mean", "move"], ["Data", "part"], ["Clock", "part"], ["Library", "part"],
                   ["Data", "led"], ["Clock", "led"], ["Register", "changed"]], summary)
    text += ["Moved pins", "----------", "",
             "Gates gives the clock gates on the capture clock path before and after.", ""]
    text += table([["Pin", ""], ["Corner", ""], ["Check", ""], ["Require-", "ment before"],
                   ["Require-", "ment after"], ["Move", ""], ["Data", "before"], ["Data", "after"],
                   ["Clock", "before"], ["Clock", "after"], ["Library", "before"], ["Library", "after"],
                   ["Data", "part"], ["Clock", "part"], ["Library", "part"], ["Gates", ""]], move_rows(moves))
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Split lane data sheet moves into data path and clock parts.")
    parser.add_argument("before", metavar="BEFORE.tsv")
    parser.add_argument("after", metavar="AFTER.tsv")
    parser.add_argument("--report", metavar="OUT.rst", required=True)
    parser.add_argument("--compare", metavar="COMPARE.rst",
                        help="data sheet comparison whose listed setup and hold moves must be the same")
    parser.add_argument("--threshold", type=float, default=5.0, help="smallest move reported, ps")
    args = parser.parse_args()

    try:
        # A failed run leaves no report behind
        if os.path.exists(args.report):
            os.remove(args.report)
        before = read_paths(args.before)
        after = read_paths(args.after)
        moves = find_moves(before, after, args.threshold)
        if args.compare:
            listed = read_compare_moves(args.compare)
            found = {move["key"] for move in moves}
            if listed != found:
                extra = sorted(listed - found) + sorted(found - listed)
                raise MoveError(f"{len(listed ^ found)} moves differ from {args.compare}, "
                                f"first {' '.join(extra[0])}")
        summary = write_report(args.report, args.before, args.after, before, after, moves, args.threshold,
                               args.compare)
    except (MoveError, OSError) as error:
        print(f"lane_path_moves: FAIL {error}")
        sys.exit(1)

    for row in summary:
        print(f"lane_path_moves: {row[0]} {row[1]} {row[2]}: {row[3]} moved, mean {row[6]} ps = data {row[7]} "
              f"+ clock {row[8]} + library {row[9]}")
    print(f"lane_path_moves: {len(moves)} moves, report {args.report}")


if __name__ == "__main__":
    main()
