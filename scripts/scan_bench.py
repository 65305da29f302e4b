#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d_ASAP7_75t_(?:R|L|SL)\s+\\(\S+)\s", re.M)
SCAN_CLOCKS = ["core_clk", "dq0_clk", "dq1_clk", "ca_clk", "apb_clk"]


class Chain:
    def __init__(self, number, domain, length, scan_in, scan_out):
        self.number = number
        self.domain = domain
        self.length = length
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []


def read_chains(path):
    chains = {}
    chain = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 6:
                chain = Chain(int(words[1]), words[2], int(words[3]), words[4], words[5])
                if chain.number in chains:
                    raise ValueError(f"line {number}: chain {chain.number} listed twice")
                chains[chain.number] = chain
            elif chain is not None and len(words) == 2 and words[0].isdigit():
                if int(words[0]) != len(chain.flops):
                    raise ValueError(f"line {number}: position {words[0]} out of order")
                chain.flops.append(words[1])
            else:
                raise ValueError(f"line {number}: cannot read '{line.strip()}'")
    if not chains:
        raise ValueError("no chains")
    for chain in chains.values():
        if len(chain.flops) != chain.length:
            raise ValueError(f"chain {chain.number} lists {len(chain.flops)} flops, not {chain.length}")
        if chain.scan_in != f"scan_in[{chain.number}]" or chain.scan_out != f"scan_out[{chain.number}]":
            raise ValueError(f"chain {chain.number} is not on scan_in/scan_out[{chain.number}]")
    if sorted(chains) != list(range(len(chains))):
        raise ValueError(f"chains are not numbered 0 to {len(chains) - 1}")
    return [chains[number] for number in sorted(chains)]


def read_top(text, top):
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top}")
    ports = {}
    for line in text[start.start():].splitlines():
        match = PORT.match(line)
        if match:
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
            ports[match.group(4)] = (match.group(1), width)
        elif line.strip().startswith(("wire", "endmodule")):
            break
    for name in SCAN_CLOCKS + ["scan_en", "scan_in", "scan_out"]:
        if name not in ports:
            raise ValueError(f"module {top} has no port {name}")
    return ports


def check_flops(text, chains):
    placed = set(SCAN_FLOP.findall(text))
    listed = [name for chain in chains for name in chain.flops]
    missing = [name for name in listed if name not in placed]
    if missing:
        raise ValueError(f"{len(missing)} listed flops are no scan flops of the netlist, "
                         f"{missing[0]} first")
    if len(placed) != len(listed):
        raise ValueError(f"the netlist has {len(placed)} scan flops, the chains {len(listed)}")


def escape(name):
    return "\\" + name + " "


# SWAPPED CHAINS
def swap_scan_inputs(text, first, second):
    connections = []
    for name in (first, second):
        pattern = re.compile(r"(" + re.escape(escape(name)) + r"\s*\((?:[^;]*?))\.SI\(([^()]+)\)", re.S)
        match = pattern.search(text)
        if not match:
            raise ValueError(f"no scan input on {name} in the netlist")
        connections.append((pattern, match.group(2)))
    for (pattern, _), (_, net) in zip(connections, reversed(connections)):
        text = pattern.sub(lambda match: f"{match.group(1)}.SI({net})", text, count=1)
    return text


def flop_at(chains, place):
    try:
        number, position = (int(word) for word in place.split(":"))
        return chains[number].flops[position]
    except (ValueError, IndexError):
        raise ValueError(f"no flop at {place}") from None


# OTHER THRESHOLD VOLTAGES
# The kit's Verilog has the RVT cells only, and the LVT and SLVT cells behave alike, so their
# models are the RVT modules under the other names.
def write_vt_models(text, kit, path):
    wanted = {}
    for line in text.splitlines():
        match = CELL.match(line)
        if match and match.group(2) != "R":
            wanted.setdefault(match.group(1), set()).add(match.group(2))
    found = set()
    with open(path, "w") as models:
        models.write("`timescale 1ns/10ps\n")
        for name in KIT_MODELS:
            with open(os.path.join(kit, name)) as source:
                for match in MODULE.finditer(source.read()):
                    cell = match.group(1)
                    for vt in sorted(wanted.get(cell, ())):
                        body = match.group(0).replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{vt}", 1)
                        models.write(f"`celldefine\n{body}\n`endcelldefine\n\n")
                        found.add(cell)
    missing = sorted(set(wanted) - found)
    if missing:
        raise ValueError("no kit model for " + ", ".join(missing))
    return sum(len(vts) for vts in wanted.values())


def write_bench(chains, ports, top, path):
    longest = max(chain.length for chain in chains)
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("module scan_tb;")
    add("")
    add("  // CHAINS")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int LONGEST = {longest};")
    add(f"  localparam int FLOPS = {sum(chain.length for chain in chains)};")
    add("  localparam int MARKER_BITS = 2 * CHAINS;")
    add("  localparam int TAIL_BITS = 64;")
    add("  localparam int CYCLES = LONGEST + MARKER_BITS + TAIL_BITS;")
    add("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain.length) for chain in chains) + "};")
    add("  localparam string DOMAIN [CHAINS] = '{" + ", ".join(f'"{chain.domain}"' for chain in chains) + "};")
    first = 0
    starts = []
    for chain in chains:
        starts.append(first)
        first += chain.length
    add("  localparam int FIRST [CHAINS] = '{" + ", ".join(str(start) for start in starts) + "};  // into FLOP_NAME")
    add("  localparam string FLOP_NAME [FLOPS] = '{")
    names = [f'    "{name}"' for chain in chains for name in chain.flops]
    add(",\n".join(names))
    add("  };")
    add("")
    add("  // DEVICE")
    add("  logic scan_clk = 1'b0;")
    add("  logic [CHAINS-1:0] scan_in = '0;")
    add("  wire [CHAINS-1:0] scan_out;")
    connections = []
    for name, (direction, width) in ports.items():
        if name in SCAN_CLOCKS:
            value = "scan_clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name.endswith("_rst_n"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    add(f"  {top} dut (")
    add(",\n".join(connections))
    add("  );")
    add("")
    add("  // FLOP STATES")
    add("  logic [LONGEST-1:0] state [CHAINS];")
    for chain in chains:
        for position, name in enumerate(chain.flops):
            add(f"  assign state[{chain.number}][{position}] = dut.{escape(name)}.QN;")
        if chain.length < longest:
            add(f"  assign state[{chain.number}][LONGEST-1:{chain.length}] = '0;")
    add("")
    add(BENCH_BODY)
    add("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


BENCH_BODY = r"""
  // PATTERN
  // A one and then a zero walk across the chains, which gives each chain its own marker, and
  // 0011 follows to the end.
  function automatic logic pattern(int chain, int index);
    if (index < CHAINS)
      return index == chain;
    if (index < MARKER_BITS)
      return index - CHAINS != chain;
    return index[1];
  endfunction

  // Every flop passes its bit on from QN, so after edge n flop i holds bit n-1-i of the pattern,
  // inverted when i is even.
  function automatic logic held(int chain, int position, int edge_count);
    return pattern(chain, edge_count - 1 - position) ^ !position[0];
  endfunction

  // SHIFT AND COMPARE
  int mismatches [CHAINS];
  int first_cycle [CHAINS];
  int first_flop [CHAINS];
  int first_flop_cycle [CHAINS];
  int checked;
  int failed_chains;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_cycle[chain] = -1;
      first_flop[chain] = -1;
      first_flop_cycle[chain] = -1;
    end
    checked = 0;
    $display("shifting %0d cycles through %0d chains, %0d flops", CYCLES, CHAINS, FLOPS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #5 scan_clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int edges = cycle + 1;
        automatic int length = LENGTH[chain];
        if (edges >= length) begin
          automatic logic expected = pattern(chain, edges - length) ^ length[0];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_cycle[chain] = cycle;
              $display("SCAN MISMATCH chain %0d (%s, %0d flops) cycle %0d, pattern bit %0d: scan_out %b, expected %b",
                       chain, DOMAIN[chain], length, cycle, edges - length, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        if (first_flop[chain] < 0)
          for (int position = 0; position < length && position < edges; position++)
            if (state[chain][position] !== held(chain, position, edges)) begin
              first_flop[chain] = position;
              first_flop_cycle[chain] = cycle;
              break;
            end
      end
      #1 scan_clk = 1'b0;
    end

    // VERDICT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && first_flop[chain] < 0)
        continue;
      failed_chains++;
      $display("SCAN CHAIN %0d FAIL: %0d of %0d output bits wrong", chain, mismatches[chain],
               CYCLES + 1 - LENGTH[chain]);
      if (first_flop[chain] >= 0)
        $display("  first wrong flop: position %0d (%s), from cycle %0d", first_flop[chain],
                 FLOP_NAME[FIRST[chain] + first_flop[chain]], first_flop_cycle[chain]);
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d output bits checked", CHAINS, FLOPS, checked);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
  end
"""


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench for a stitched netlist")
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the bench, models and file list")
    parser.add_argument("--top", default="dcc")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-model", default="sim/fakeram_256x128.v")
    parser.add_argument("--swap", metavar="CHAIN:POS,CHAIN:POS",
                        help="exchange the scan inputs of two flops in a copy of the netlist")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        with open(args.netlist) as source:
            text = source.read()
        ports = read_top(text, args.top)
        check_flops(text, chains)
        if ports["scan_in"][1] != len(chains) or ports["scan_out"][1] != len(chains):
            raise ValueError(f"{len(chains)} chains, but scan ports are {ports['scan_in'][1]} wide")
        for name in KIT_MODELS:
            if not os.path.isfile(os.path.join(args.kit, name)):
                raise ValueError(f"no kit model {name} in {args.kit}")

        os.makedirs(args.out, exist_ok=True)
        netlist = args.netlist
        if args.swap:
            places = args.swap.split(",")
            if len(places) != 2:
                raise ValueError("--swap takes two CHAIN:POS places")
            text = swap_scan_inputs(text, *(flop_at(chains, place) for place in places))
            netlist = os.path.join(args.out, "netlist_swapped.v")
            with open(netlist, "w") as copy:
                copy.write(text)
            print(f"scan inputs of {places[0]} and {places[1]} exchanged in {netlist}")

        vt_models = os.path.join(args.out, "cells_vt.v")
        count = write_vt_models(text, args.kit, vt_models)
        bench = os.path.join(args.out, "scan_tb.sv")
        write_bench(chains, ports, args.top, bench)
        files = [os.path.join(args.kit, name) for name in KIT_MODELS]
        files += [vt_models, args.macro_model, netlist, bench]
        with open(os.path.join(args.out, "files.f"), "w") as listing:
            listing.write("\n".join(files) + "\n")
    except (OSError, ValueError) as error:
        print(f"scan bench: {error}")
        return 1

    print(f"scan bench: {len(chains)} chains, {sum(chain.length for chain in chains)} flops, "
          f"{count} LVT/SLVT models, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
