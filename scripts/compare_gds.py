#!/usr/bin/env python3
"""Compares two GDS files record by record, apart from the time stamps.

BGNLIB and BGNSTR hold the modification and access times of the library and
of each structure. A writer that stamps them makes two streams of the same
layout differ in those words alone. Every other record must be equal byte
for byte.

    compare_gds.py A.gds B.gds
"""
import sys

STAMPED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        sys.exit(f"compare_gds: FAIL {error}")
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"compare_gds: FAIL {path} ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"compare_gds: FAIL {path} has a record of length {length} at byte {position}")
        yield kind, data[position + 4:position + length]
        position += length
        if kind == 0x0400:  # ENDLIB; a stream may be padded after it
            if data[position:].strip(b"\0"):
                sys.exit(f"compare_gds: FAIL {path} holds data after ENDLIB")
            return
    sys.exit(f"compare_gds: FAIL {path} has no ENDLIB")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_gds.py A.gds B.gds")
    first, second = sys.argv[1:]
    left, right = list(records(first)), list(records(second))
    if len(left) != len(right):
        sys.exit(f"compare_gds: FAIL {len(left)} records against {len(right)}")
    stamped = 0
    for index, ((kind_a, body_a), (kind_b, body_b)) in enumerate(zip(left, right)):
        if kind_a != kind_b:
            sys.exit(f"compare_gds: FAIL record {index} is {kind_a:#06x} against {kind_b:#06x}")
        if kind_a in STAMPED:
            if len(body_a) != 24 or len(body_b) != 24:
                sys.exit(f"compare_gds: FAIL {STAMPED[kind_a]} record {index} is not 12 words")
            stamped += 1
            continue
        if body_a != body_b:
            sys.exit(f"compare_gds: FAIL record {index} ({kind_a:#06x}) differs")
    print(f"compare_gds: {len(left)} records equal; the time stamps of {stamped} BGNLIB and BGNSTR records "
          f"were not compared")


if __name__ == "__main__":
    main()
