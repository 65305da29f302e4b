#!/usr/bin/env python3
import argparse
import difflib
import sys


def split_sections(lines):
    """Returns the lines before the first file of a patch, and each file's lines with its path."""
    starts = [index for index, line in enumerate(lines) if line.startswith("diff --git ")]
    if not starts:
        starts = [index for index, line in enumerate(lines[:-1])
                  if line.startswith("--- ") and lines[index + 1].startswith("+++ ")]
    if not starts:
        sys.exit("fault_without_rtl: the patch holds no file")
    sections = []
    for start, end in zip(starts, starts[1:] + [len(lines)]):
        body = lines[start:end]
        targets = [line for line in body if line.startswith("+++ ")]
        if not targets:
            sys.exit(f"fault_without_rtl: no +++ line in the file at line {start + 1}")
        path = targets[0][4:].split("\t")[0].strip()
        if path.startswith("b/"):
            path = path[2:]
        sections.append((path, body))
    return lines[:starts[0]], sections


def main():
    parser = argparse.ArgumentParser(description="Writes a sign-off fault that takes the RTL files out of a "
                                                 "source patch and keeps its testbench files.")
    parser.add_argument("patch", help="source patch, such as eco/eco3.patch")
    parser.add_argument("fault", help="fault patch to write")
    parser.add_argument("--release", required=True, help="release that the source patch makes")
    parser.add_argument("--base", required=True, help="release whose RTL the copy keeps without it")
    parser.add_argument("--check", action="store_true", help="compare with the committed fault instead")
    args = parser.parse_args()

    with open(args.patch) as handle:
        lines = handle.read().splitlines(keepends=True)
    preamble, sections = split_sections(lines)
    rtl = [path for path, _ in sections if path.startswith("rtl/")]
    if not rtl:
        sys.exit(f"fault_without_rtl: {args.patch} changes no RTL file")
    kept = preamble + [line for path, body in sections if not path.startswith("rtl/") for line in body]

    header = [
        f"deliberate test bug: the copy of {args.release} keeps the RTL of {args.base}, since this patch takes\n",
        f"every RTL file out of {args.patch} and keeps its testbench files, so the bench must fail\n",
        f"written by scripts/fault_without_rtl.py from {args.patch}\n",
    ]
    diff = list(difflib.unified_diff(lines, kept, f"a/{args.patch}", f"b/{args.patch}"))
    text = "".join(header + [line if line.endswith("\n") else line + "\n" for line in diff])

    if args.check:
        try:
            with open(args.fault) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"fault_without_rtl: FAIL cannot read {args.fault}: {error}")
        if committed != text:
            sys.exit(f"fault_without_rtl: FAIL {args.fault} is not what {args.patch} gives")
        print(f"fault_without_rtl: {args.fault} equals what {args.patch} gives "
              f"({len(rtl)} RTL files out, {len(sections) - len(rtl)} other files kept)")
        return
    with open(args.fault, "w") as handle:
        handle.write(text)
    print(f"fault_without_rtl: wrote {args.fault} ({len(rtl)} RTL files out, "
          f"{len(sections) - len(rtl)} other files kept)")


if __name__ == "__main__":
    main()
