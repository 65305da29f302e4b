#!/usr/bin/env python3

import argparse
import itertools
import re
import sys

# SPARE CELL FUNCTIONS
CELLS = {
    "inv": (("A",), lambda p: 1 - p["A"]),
    "nand2": (("A", "B"), lambda p: 1 - (p["A"] & p["B"])),
    "nand3": (("A", "B", "C"), lambda p: 1 - (p["A"] & p["B"] & p["C"])),
    "nor2": (("A", "B"), lambda p: 1 - (p["A"] | p["B"])),
    "oai21": (("A1", "A2", "B"), lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"])),
    "ao22": (("A1", "A2", "B1", "B2"), lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "xor2": (("A", "B"), lambda p: p["A"] ^ p["B"]),
    "buf": (("A",), lambda p: p["A"]),
}

# The RTL lines that the function below stands for. The check stops if the patched RTL no longer
# holds them, so that the model cannot drift from the sources.
RTL_LINES = [
    r"if \(rst \| counter_clear\) begin\s+records_lost_q <= 1'b0;",
    r"end else if \(events_q\.record_dropped\) begin\s+records_lost_q <= 1'b1;",
    r"WORD_STATUS:\s+reg_read_data\[12:0\] = \{table_entries, 4'd0, records_lost_q, powerdown, dq1_stale_q,"
    r"\s+dq0_stale_q\};",
]

# In the released RTL, STATUS[7:3] read 0, so the old read data bit 3 is 0 at STATUS and free elsewhere.
BASE_RTL_LINES = [
    r"WORD_STATUS:\s+reg_read_data\[12:0\] = \{table_entries, 5'd0, powerdown, dq1_stale_q, dq0_stale_q\};",
]

WORD_STATUS = 0x002


def rtl_next(lost, dropped, clear):
    if clear:
        return 0
    if dropped:
        return 1
    return lost


def rtl_read_bit3(lost, word, other):
    return lost if word == WORD_STATUS else other


def read_gates(path):
    text = open(path).read()
    cluster = re.search(r"^set cluster (\S+)", text, re.M)
    table = re.search(r"^set gates \{\n(.*?)^\}", text, re.M | re.S)
    if not cluster or not table:
        sys.exit(f"check_eco2_gates: no cluster or gate table in {path}")
    gates = []
    for line in table.group(1).splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\w+)_(\d+)\s+\{([^}]*)\}\s+(\w+)\s+(\w+)", line)
        if not match:
            sys.exit(f"check_eco2_gates: unparsed gate line: {line}")
        kind, index, pins, output_pin, output = match.groups()
        words = pins.split()
        if len(words) % 2:
            sys.exit(f"check_eco2_gates: odd pin list: {line}")
        gates.append({"kind": kind, "name": f"{cluster.group(1)}_{kind}_{index}",
                      "pins": dict(zip(words[0::2], words[1::2])), "output_pin": output_pin, "output": output})
    return gates


def evaluate(gates, state, inputs):
    """Settle the combinational gates, return (flip-flop D values, nets).

    A flip-flop holds the register itself, as synthesis maps it, and gives its complement on QN.
    """
    nets = dict(inputs)
    for gate in gates:
        if gate["kind"] == "dff":
            nets[gate["output"]] = 1 - state[gate["name"]]
    pending = [gate for gate in gates if gate["kind"] != "dff"]
    while pending:
        progress = False
        for gate in list(pending):
            if all(signal in nets for signal in gate["pins"].values()):
                kind = gate["kind"]
                if kind not in CELLS:
                    raise SystemExit(f"check_eco2_gates: no function for {kind}")
                names, function = CELLS[kind]
                if sorted(gate["pins"]) != sorted(names):
                    raise SystemExit(f"check_eco2_gates: {gate['name']} pins {sorted(gate['pins'])}, expected {names}")
                nets[gate["output"]] = function({pin: nets[signal] for pin, signal in gate["pins"].items()})
                pending.remove(gate)
                progress = True
        if not progress:
            raise SystemExit("check_eco2_gates: gates left unsettled: " + " ".join(g["name"] for g in pending))
    d_values = {}
    for gate in gates:
        if gate["kind"] == "dff":
            if set(gate["pins"]) != {"D", "CLK"}:
                raise SystemExit(f"check_eco2_gates: {gate['name']} pins {sorted(gate['pins'])}")
            d_values[gate["name"]] = nets[gate["pins"]["D"]]
    return d_values, nets


def check(gates):
    """Every state of the flag, event, clear, word and old read data; return the failures."""
    flops = [gate["name"] for gate in gates if gate["kind"] == "dff"]
    if len(flops) != 1:
        return [f"{len(flops)} flip-flops in the gate list, expected 1"]
    flop = flops[0]
    failures = []
    for lost, dropped, clear, other, word in itertools.product((0, 1), (0, 1), (0, 1), (0, 1), range(1024)):
        if word == WORD_STATUS and other:
            continue
        inputs = {
            "dropped_n": 1 - dropped,
            "clear_n": 1 - clear,
            "status_low": int(word & 0xF == 0x2),
            "status_high": int(word >> 4 == 0),
            "read_n": 1 - other,
            "clock": 0,
            "tie_lo": 0,
        }
        d_values, nets = evaluate(gates, {flop: lost}, inputs)
        if nets.get("records_lost") != lost:
            return failures + ["the net records_lost does not follow the flip-flop"]
        next_lost = d_values[flop]
        if next_lost != rtl_next(lost, dropped, clear):
            failures.append(f"next state {next_lost} for lost={lost} dropped={dropped} clear={clear}")
        read = nets.get("response_d")
        if read is None:
            return failures + ["no net response_d in the gate list"]
        if read != rtl_read_bit3(lost, word, other):
            failures.append(f"STATUS[3] read {read} for lost={lost} word=0x{word:03x} other={other}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True, help="ECO 2 edit script with the gate table")
    parser.add_argument("--rtl", required=True, help="patched dcc_regs.sv")
    parser.add_argument("--base-rtl", required=True, help="released dcc_regs.sv")
    parser.add_argument("--self-test", action="store_true", help="also check that one wrong gate fails")
    args = parser.parse_args()

    rtl = open(args.rtl).read()
    for pattern in RTL_LINES:
        if not re.search(pattern, rtl):
            sys.exit(f"check_eco2_gates: the patched RTL does not hold /{pattern}/")

    base = open(args.base_rtl).read()
    for pattern in BASE_RTL_LINES:
        if not re.search(pattern, base):
            sys.exit(f"check_eco2_gates: the released RTL does not hold /{pattern}/")

    gates = read_gates(args.edit)
    failures = check(gates)
    states = 2 * 2 * 2 * (2 * 1024 - 1)
    if failures:
        for line in failures[:10]:
            print(f"check_eco2_gates: FAIL {line}")
        sys.exit(f"check_eco2_gates: {len(failures)} of {states} states differ from the RTL")
    print(f"check_eco2_gates: {len(gates)} gates match the RTL in all {states} states")

    if args.self_test:
        wrong = [dict(gate) for gate in gates]
        for gate in wrong:
            if gate["kind"] == "nand2":
                gate["kind"] = "nor2"
                break
        else:
            sys.exit("check_eco2_gates: no NAND2 to make wrong")
        failures = check(wrong)
        if not failures:
            sys.exit("check_eco2_gates: self-test FAILED, a NOR2 in place of the NAND2 passed")
        print(f"check_eco2_gates: self-test, a NOR2 in place of the NAND2 fails in {len(failures)} states")


if __name__ == "__main__":
    main()
