#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

LANES = ("dq0", "ca", "dq1")
CORNERS = ("SS", "FF")
QUANTITIES = ("setup", "hold", "setup margin", "hold margin")
SUMMARY = "Summary"
FIGURE = re.compile(r"^-?\d+(\.\d+)?$")
RULE = re.compile(r"^=+( +=+)*$")


class SheetError(Exception):
    pass


def lane_table(lane):
    return f"Lane {lane}"


# RST TABLES
def columns_of(rule):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]


def read_tables(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SheetError(f"cannot read {path}: {error}")

    tables = {}
    title = None
    index = 0
    while index < len(lines):
        line = lines[index].rstrip()
        underline = lines[index + 1].rstrip() if index + 1 < len(lines) else ""
        if line and not RULE.match(line) and re.fullmatch(r"([-=~^])\1*", underline) \
                and len(underline) >= len(line):
            title = line
            index += 2
            continue
        if not RULE.match(line):
            index += 1
            continue

        # A simple table is three rules: above and below the heading, and closing.
        if title is None:
            raise SheetError(f"{path}:{index + 1}: table without a section title")
        columns = columns_of(line)
        heading = []
        rows = []
        rules = 1
        index += 1
        while index < len(lines) and rules < 3:
            text = lines[index].rstrip()
            if RULE.match(text):
                if columns_of(text) != columns:
                    raise SheetError(f"{path}:{index + 1}: table rule does not match its columns")
                rules += 1
            elif not text:
                raise SheetError(f"{path}:{index + 1}: blank line inside the table of {title}")
            elif rules == 1:
                heading.append(text)
            else:
                rows.append((index + 1, text))
            index += 1
        if rules < 3:
            raise SheetError(f"{path}: table of {title} is not closed")

        names = []
        for start, end in columns:
            words = [text[start:end].strip() for text in heading]
            names.append(" ".join(word for word in words if word))
        name = title.split(" (", 1)[0]
        if name in tables:
            raise SheetError(f"{path}: two tables under {name}")
        tables[name] = (names, rows)
        title = None
    return tables


# FIGURES
def figure_columns(names, table, path):
    layout = {}
    for position, name in enumerate(names):
        words = name.split(None, 1)
        if words and words[0] in CORNERS:
            corner, quantity = words[0], words[1].lower() if len(words) > 1 else ""
        else:
            corner, quantity = None, name.lower()
        if quantity in QUANTITIES:
            layout[position] = (corner, quantity)
    if not layout:
        raise SheetError(f"{path}: table {table} has no setup or hold column")
    return layout


def read_sheet(path):
    tables = read_tables(path)
    expected = [SUMMARY] + [lane_table(lane) for lane in LANES]
    missing = [name for name in expected if name not in tables]
    if missing:
        raise SheetError(f"{path}: no table {', '.join(missing)}")

    entries = {}
    row_count = 0
    for table, (names, rows) in tables.items():
        layout = figure_columns(names, table, path)
        for number, text in rows:
            cells = text.split()
            if len(cells) != len(names):
                raise SheetError(f"{path}:{number}: {len(cells)} cells where {table} has "
                                 f"{len(names)} columns: {text.strip()}")
            for position in layout:
                if not FIGURE.match(cells[position]):
                    raise SheetError(f"{path}:{number}: figure '{cells[position]}' in "
                                     f"column '{names[position]}' is not a number")

            heads = {name.lower(): cells[position] for position, name in enumerate(names)}
            if table == SUMMARY:
                if "lane" not in heads:
                    raise SheetError(f"{path}: summary has no Lane column")
                lane, row_name = heads["lane"], heads["lane"]
            else:
                lane, row_name = table.split()[-1], cells[0]
            for position, (corner, quantity) in layout.items():
                corner = corner or heads.get("corner")
                if corner not in CORNERS:
                    raise SheetError(f"{path}:{number}: no SS or FF corner for {names[position]}")
                key = (table, row_name, corner)
                entry = entries.setdefault(key, {"lane": lane, "line": number, "figures": {}})
                if quantity in entry["figures"]:
                    raise SheetError(f"{path}:{number}: {row_name} {corner} {quantity} given twice")
                entry["figures"][quantity] = float(cells[position])
            row_count += 1
    return tables, entries, row_count


# COMPARISON
def compare(before, after, tolerance):
    findings = []
    moves = []
    differences = []
    keys = set(before) | set(after)
    for key in sorted(keys, key=lambda key: ((before.get(key) or after[key])["line"], key)):
        table, name, corner = key
        if key not in after:
            findings.append(f"{table}: {name} {corner} is in the first sheet only")
            continue
        if key not in before:
            findings.append(f"{table}: {name} {corner} is in the second sheet only")
            continue
        old, new = before[key]["figures"], after[key]["figures"]
        if set(old) != set(new):
            findings.append(f"{table}: {name} {corner} has other columns in the two sheets")
            continue
        for quantity in QUANTITIES:
            if quantity not in old:
                continue
            difference = new[quantity] - old[quantity]
            differences.append((abs(difference), difference, table, name, corner, quantity,
                                before[key]["lane"]))
            # The sheet gives 0.1 ps, so a difference of exactly the tolerance must
            # not fail on the binary rounding of the subtraction.
            if abs(difference) > tolerance + 1e-9:
                moves.append(f"{table}: {name} {corner} {quantity} moves by "
                                f"{difference:+.1f} ps "
                                f"({old[quantity]:.1f} to {new[quantity]:.1f})")
    return findings, moves, differences


# A pin whose capture path and flop clock change against each other trades
# setup for hold: the window (setup plus hold) keeps its width and moves.
WINDOW_TOLERANCE = 2.0  # ps


def window_moves(before, after, tolerance):
    shifted = defaultdict(int)
    widened = []
    for key in sorted(set(before) & set(after)):
        table, name, corner = key
        old, new = before[key]["figures"], after[key]["figures"]
        if "setup" not in old or "hold" not in old or "setup" not in new or "hold" not in new:
            continue
        setup = new["setup"] - old["setup"]
        hold = new["hold"] - old["hold"]
        if max(abs(setup), abs(hold)) <= tolerance + 1e-9:
            continue
        width = setup + hold
        if abs(width) <= WINDOW_TOLERANCE + 1e-9:
            shifted[(before[key]["lane"], corner)] += 1
        else:
            widened.append(f"{table}: {name} {corner} setup {setup:+.1f} ps, hold {hold:+.1f} ps, "
                           f"window {width:+.1f} ps")
    return shifted, widened


def lane_maxima(differences):
    maxima = defaultdict(lambda: dict.fromkeys(QUANTITIES, 0.0))
    for size, _, _, _, corner, quantity, lane in differences:
        row = maxima[(lane, corner)]
        row[quantity] = max(row[quantity], size)
    return maxima


def write_report(path, before_path, after_path, differences, tolerance, passed, moves=None):
    maxima = lane_maxima(differences)
    headers = ["Lane", "Corner", "Setup", "Hold", "Setup margin", "Hold margin"]
    rows = []
    for lane in LANES:
        for corner in CORNERS:
            if (lane, corner) in maxima:
                row = maxima[(lane, corner)]
                rows.append([lane, corner] + [f"{row[quantity]:.1f}" for quantity in QUANTITIES])
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) if rows else len(headers[i])
              for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    verdict = "pass" if passed else "fail"
    text = [f".. generated by scripts/compare_datasheets.py from {before_path} and {after_path}",
            "",
            "Lane data sheet comparison",
            "==========================",
            "",
            f"The lane figures of {os.path.basename(after_path)} were compared with those of "
            f"{os.path.basename(before_path)}, pin by pin and corner by corner. The table gives "
            f"the largest absolute difference per lane and corner, over the summary and the pin "
            f"rows, in ps. A difference above {tolerance:.1f} ps is a finding. The comparison "
            f"{'passes' if passed else 'fails'}.",
            "",
            rule, line(headers), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    if moves is not None:
        text += [f"Figures that move by more than {tolerance:.1f} ps: {len(moves)}.", ""]
        text += [f"- {move}" for move in moves]
        text += [""]
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(text))
    except OSError as error:
        print(f"compare_datasheets: FAIL cannot write {path}: {error}")
        return False
    print(f"compare_datasheets: report {path} ({verdict})")
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare two lane timing data sheets.")
    parser.add_argument("before", metavar="BEFORE.rst")
    parser.add_argument("after", metavar="AFTER.rst")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference, ps")
    parser.add_argument("--report", metavar="OUT.rst", help="RST table of the largest differences")
    parser.add_argument("--list-moves", action="store_true",
                        help="list the figures beyond the tolerance instead of failing on them")
    args = parser.parse_args()
    if not math.isfinite(args.tolerance) or args.tolerance < 0:
        parser.error("the tolerance must be a finite number of ps, 0 or more")

    try:
        before_tables, before, before_rows = read_sheet(args.before)
        after_tables, after, after_rows = read_sheet(args.after)
    except SheetError as error:
        print(f"compare_datasheets: FAIL {error}")
        sys.exit(1)

    findings = []
    for name in sorted(set(before_tables) ^ set(after_tables)):
        side = "first" if name in before_tables else "second"
        findings.append(f"table {name} is in the {side} sheet only")
    more, moves, differences = compare(before, after, args.tolerance)
    findings += more
    if not args.list_moves:
        findings += moves
    if not differences:
        findings.append("no figures compared")

    print(f"compare_datasheets: {args.before} against {args.after}, "
          f"tolerance {args.tolerance:.1f} ps")
    print(f"compare_datasheets: {before_rows} and {after_rows} table rows, "
          f"{len(before)} and {len(after)} pin and corner entries, "
          f"{len(differences)} figures compared")
    if differences:
        largest = max(differences, key=lambda item: item[0])
        size, difference, table, name, corner, quantity, _ = largest
        if size == 0:
            print("compare_datasheets: largest difference 0.0 ps, the figures are equal")
        else:
            print(f"compare_datasheets: largest difference {difference:+.1f} ps, "
                  f"{name} {corner} {quantity} ({table})")
    for finding in findings[:20]:
        print(f"compare_datasheets: {finding}")
    if len(findings) > 20:
        print(f"compare_datasheets: and {len(findings) - 20} more findings")

    if args.list_moves:
        print(f"compare_datasheets: {len(moves)} figures move by more than {args.tolerance:.1f} ps")
        for move in moves[:20]:
            print(f"compare_datasheets: {move}")
        shifted, widened = window_moves(before, after, args.tolerance)
        for (lane, corner), count in sorted(shifted.items()):
            print(f"compare_datasheets: {lane} {corner}: {count} rows move their window by more than "
                  f"{args.tolerance:.1f} ps with its width kept within {WINDOW_TOLERANCE:.1f} ps")
        print(f"compare_datasheets: {len(widened)} rows change their window width by more than "
              f"{WINDOW_TOLERANCE:.1f} ps")
        for line in widened[:20]:
            print(f"compare_datasheets: {line}")
        moves = [f"{lane} {corner}: {count} rows move their window with its width kept within "
                 f"{WINDOW_TOLERANCE:.1f} ps" for (lane, corner), count in sorted(shifted.items())] + \
                [f"window width changes: {line}" for line in widened] + moves

    passed = not findings
    written = True
    if args.report:
        written = write_report(args.report, args.before, args.after, differences,
                               args.tolerance, passed, moves if args.list_moves else None)
    if not written:
        sys.exit(1)
    if passed:
        print("compare_datasheets: PASS")
        return
    print(f"compare_datasheets: FAIL {len(findings)} findings")
    sys.exit(1)


if __name__ == "__main__":
    main()
