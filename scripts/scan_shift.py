#!/usr/bin/env python3
# Scan shift testbench writer

import argparse
import fnmatch
import pathlib
import re
import sys

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP = re.compile(r"^  (\S+) (\S+) ([HL])$")
LOCKUP = re.compile(r"^  (\S+) lockup$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")


def fail(message):
    print(f"scan_shift: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    """Return chain number -> (flops, lockups, inverted) from a chain report."""
    if not pathlib.Path(path).is_file():
        fail(f"no chain report {path}")
    chains = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            flop = FLOP.match(line)
            lockup = LOCKUP.match(line)
            if header:
                chain, port_in, port_out, count = map(int, header.groups())
                if port_in != chain or port_out != chain or chain in chains:
                    fail(f"{path}:{number}: chain {chain} is named twice or on other ports")
                current = {"count": count, "flops": 0, "lockups": 0, "names": []}
                chains[chain] = current
            elif current is None:
                fail(f"{path}:{number}: line before the first chain: {line!r}")
            elif lockup:
                current["lockups"] += 1
            elif flop:
                # Falling-edge flops would shift half a cycle apart, which the delay rule below
                # does not model, so such a chain is refused rather than guessed.
                if flop.group(3) != "H":
                    fail(f"{path}:{number}: falling-edge flop {flop.group(1)} in a chain")
                current["flops"] += 1
                current["names"].append(flop.group(1).replace("\\", ""))
            else:
                fail(f"{path}:{number}: unparsed line {line!r}")
    if not chains:
        fail(f"{path}: no chains")
    for chain, record in chains.items():
        if record["flops"] != record["count"]:
            fail(f"{path}: chain {chain} lists {record['flops']} flops, its header says {record['count']}")
        if record["flops"] < 1:
            fail(f"{path}: chain {chain} has no flops")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0 up: {sorted(chains)}")
    return chains


def read_ports(path, module):
    """Return (direction, name, width) of a netlist module's ports."""
    if not pathlib.Path(path).is_file():
        fail(f"no netlist {path}")
    ports = []
    inside = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if inside and line.startswith("endmodule"):
                break
            match = PORT.match(line) if inside else None
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                if high and int(low) != 0:
                    fail(f"{path}: port {name} does not start at bit 0")
                ports.append((direction, name, width))
    if not ports:
        fail(f"{path}: no ports of module {module}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--macro", action="append", default=[], metavar="INSTANCE:REPORT:FIRST",
                        help="a hardened block whose chain k is the level's chain FIRST+k")
    parser.add_argument("--clocks", nargs="+", required=True, help="inputs that take the shift clock")
    parser.add_argument("--high", nargs="+", required=True, help="inputs held at 1")
    parser.add_argument("--pattern", type=int, default=96, help="bits checked at each output")
    parser.add_argument("--list", action="append", default=[], metavar="PATTERN",
                        help="flops of the level to find on its chains and print, as a glob")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the chains
    own = read_chains(arguments.chains)
    lengths = {}
    for chain, record in own.items():
        lengths[chain] = record
        print(f"scan_shift: {arguments.top} chain {chain}: {record['flops']} flops, {record['lockups']} lockup latches")
    for pattern in arguments.list:
        found = [(chain, position, name) for chain, record in own.items()
                 for position, name in enumerate(record["names"]) if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            fail(f"no flop on the chains of {arguments.top} matches {pattern}")
        for chain, position, name in found:
            print(f"scan_shift: {arguments.top} chain {chain} flop {position} of {own[chain]['flops']}: {name}")
    for macro in arguments.macro:
        try:
            instance, report, first = macro.rsplit(":", 2)
            first = int(first)
        except ValueError:
            fail(f"--macro {macro} is not INSTANCE:REPORT:FIRST")
        for chain, record in read_chains(report).items():
            if first + chain in lengths:
                fail(f"chain {first + chain} of {arguments.top} is claimed twice")
            lengths[first + chain] = record
            print(f"scan_shift: {arguments.top} chain {first + chain} is {instance} chain {chain}: "
                  f"{record['flops']} flops, {record['lockups']} lockup latches")

    # Match the chains to the ports
    ports = read_ports(arguments.netlist, arguments.top)
    widths = {name: width for _, name, width in ports}
    directions = {name: direction for direction, name, _ in ports}
    for name in ("scan_in", "scan_out"):
        if name not in widths:
            fail(f"{arguments.top} has no port {name}")
    if sorted(lengths) != list(range(widths["scan_in"])) or widths["scan_out"] != widths["scan_in"]:
        fail(f"chains {sorted(lengths)} do not cover scan_in[{widths['scan_in'] - 1}:0] and scan_out")
    for name in arguments.clocks + arguments.high:
        if directions.get(name) != "input":
            fail(f"{arguments.top} has no input {name}")

    # Write the testbench
    count = widths["scan_in"]
    order = range(count)
    length_list = ", ".join(str(lengths[chain]["flops"]) for chain in order)
    invert_list = ", ".join(str(lengths[chain]["flops"] % 2) for chain in order)
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in arguments.clocks:
            connections.append(f"    .{name}(shift_clk)")
        elif name in arguments.high:
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    bench = f"""// Scan shift testbench of {arguments.top}, written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int PATTERN = {arguments.pattern};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERT [CHAINS] = '{{{invert_list}}};

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #5 shift_clk = ~shift_clk;

  {arguments.top} dut (
{(","+chr(10)).join(connections)}
  );

  // Shift and compare
  // Bit t enters at rising edge t + 1 and leaves a chain of n flops after edge t + n, inverted
  // when n is odd. The flops start unknown and edge 0 loads x, so the output before edge n must
  // be x, which shows that the chain is no shorter.
  bit sent [CHAINS][];
  int mismatches [CHAINS];
  int early [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] + PATTERN > cycles) cycles = LENGTH[chain] + PATTERN;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      mismatches[chain] = 0;
      early[chain] = 0;
    end
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);

      // Compare each output
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == LENGTH[chain] - 1 && scan_out[chain] !== 1'bx) begin
          early[chain]++;
          $display("scan_shift: chain %0d gives %b before edge %0d, its first bit is due after it",
                   chain, scan_out[chain], LENGTH[chain]);
        end
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN
            && scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
          if (mismatches[chain] < 4) begin
            $display("scan_shift: chain %0d bit %0d: out %b, expected %b", chain, cycle - LENGTH[chain],
                     scan_out[chain], sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
          end
          mismatches[chain]++;
        end
      end

      // Drive the next bits
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom & 1;
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] == 0 && early[chain] == 0) begin
          passed++;
          $display("scan_shift: chain %0d passed: %0d flops, %0s", chain, LENGTH[chain],
                   INVERT[chain] ? "inverted" : "not inverted");
        end else begin
          failed++;
          $error("scan_shift: chain %0d FAILED: %0d of %0d bits wrong, %0d early, for %0d flops %0s",
                 chain, mismatches[chain], PATTERN, early[chain], LENGTH[chain],
                 INVERT[chain] ? "inverted" : "not inverted");
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

endmodule
"""
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(bench)
    print(f"scan_shift: testbench of {count} chains in {out / 'scan_shift_tb.sv'}")


if __name__ == "__main__":
    main()
