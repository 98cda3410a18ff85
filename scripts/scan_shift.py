#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist."""

import argparse
import os
import re
import subprocess
import sys

KIT_FILES = ["AO", "INVBUF", "OA", "SIMPLE"]
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\w+) *\(", re.M)


def fail(message):
    print(f"scan shift: {message}")
    print("scan shift FAIL")
    sys.exit(1)


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def kit_models(platform_dir):
    models = {}
    for group in KIT_FILES:
        name = f"asap7sc7p5t_{group}_RVT_TT_201020.v"
        text = read(os.path.join(platform_dir, "verilog", "stdcell", name))
        for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.M | re.S):
            models[match.group(1)] = match.group(0)
    return models


def lef_stubs(paths):
    stubs = {}
    for path in paths:
        text = read(path)
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            ports = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                body = pin.group(2)
                if re.search(r"USE (POWER|GROUND)", body):
                    continue
                direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
                bit = re.match(r"(\w+)\[(\d+)\]$", pin.group(1))
                name, index = (bit.group(1), int(bit.group(2))) if bit else (pin.group(1), None)
                width = ports.get(name, (direction, None))[1]
                if index is not None:
                    width = max(width or 0, index + 1)
                ports[name] = (direction, width)
            lines = [f"module {macro.group(1)} ({', '.join(sorted(ports))});"]
            for name, (direction, width) in sorted(ports.items()):
                vector = f"[{width - 1}:0] " if width else ""
                lines.append(f"  {direction} {vector}{name};")
                if direction == "output":
                    lines.append(f"  assign {name} = '0;")
            lines.append("endmodule")
            stubs[macro.group(1)] = "\n".join(lines)
    return stubs


def sequential_models(path):
    text = read(path)
    cells = re.findall(r"^`FLAVOURS\((\w+),", text, re.M)
    return {f"{cell}_ASAP7_75t_{flavour}" for cell in cells for flavour in ("R", "L", "SL")}


def top_ports(netlist, top):
    match = re.search(rf"^module {top} \(.*?^endmodule", netlist, re.M | re.S)
    if not match:
        fail(f"no module {top} in the netlist")
    ports = []
    for port in re.finditer(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\w+);", match.group(0), re.M):
        width = int(port.group(2)) - int(port.group(3)) + 1 if port.group(2) else 1
        ports.append((port.group(1), port.group(4), width))
    return ports


def chain_lengths(report, netlist, block_reports):
    lengths = {}
    for line in read(report).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "chain":
            fail(f"unread line in {report}: {line}")
        chain = int(fields[1])
        if fields[2] != "block":
            lengths[chain] = int(fields[3])
            continue
        instance, entry, exit_ = fields[3], fields[4], fields[5]
        master = re.search(rf"^ (\w+) +\\?{re.escape(instance)} *\(", netlist, re.M)
        if not master or master.group(1) not in block_reports:
            fail(f"chain {chain}: no stitching report for {instance}")
        bit = re.match(r"scan_in\[(\d+)\]$", entry)
        if not bit or exit_ != f"scan_out[{bit.group(1)}]":
            fail(f"chain {chain}: enters {instance} at {entry} and leaves at {exit_}")
        inner = chain_lengths(block_reports[master.group(1)], "", {})
        lengths[chain] = inner[int(bit.group(1))]
    return lengths


def rewire(netlist):
    flops = []
    for match in re.finditer(r"^ SDFHx\d_ASAP7_75t_\w+ +(\\\S+ |\w+) *\((.*?)\);", netlist, re.M | re.S):
        si = re.search(r"\.SI\(([^()]*)\)", match.group(2))
        qn = re.search(r"\.QN\(([^()]*)\)", match.group(2))
        if si and qn:
            flops.append((match.group(1).strip(), si, qn, match.start(2)))
    if len(flops) < 3:
        fail("too few scan flip-flops to rewire")
    victim = flops[len(flops) // 3]
    source = flops[2 * len(flops) // 3]
    start = victim[3] + victim[1].start(1)
    end = victim[3] + victim[1].end(1)
    print(f"scan shift: rewired SI of {victim[0]} from {victim[1].group(1)} to "
          f"{source[2].group(1)} (QN of {source[0]})")
    return netlist[:start] + source[2].group(1) + netlist[end:]


def testbench(top, ports, lengths, compared):
    chains = len(lengths)
    cycles = max(lengths) + compared
    connections = []
    for direction, name, width in ports:
        if name.startswith("clk"):
            connections.append(f".{name}(clock)")
        elif name in ("scan_enable", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    settings = "\n".join(f"    length[{chain}] = {length};" for chain, length in enumerate(lengths))
    return f"""`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = {chains};
  localparam integer COMPARED = {compared};
  localparam integer CYCLES = {cycles};

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] driven [1:CYCLES];
  integer length [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer cycle, chain, seed, failed;
  reg expected;

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #5 clock = ~clock;

  initial begin
{settings}
    seed = 7;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      unknown[chain] = 0;
    end
    driven[1] = $random(seed);
    scan_in = driven[1];

    // Bits taken at edge n leave a chain of length L after edge n + L - 1
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
          expected = driven[cycle - length[chain] + 1][chain] ^ (length[chain] % 2);
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknown[chain] = unknown[chain] + 1;
          else if (scan_out[chain] !== expected)
            errors[chain] = errors[chain] + 1;
        end
      end
      if (cycle < CYCLES) begin
        driven[cycle + 1] = $random(seed);
        scan_in = driven[cycle + 1];
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d length %0d compared %0d errors %0d unknown %0d",
               chain, length[chain], COMPARED, errors[chain], unknown[chain]);
      if (errors[chain] != 0 || unknown[chain] != 0) failed = 1;
    end
    $display("scan shift %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the top's placed netlist")
    parser.add_argument("--chains", required=True, help="the top's stitching report")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER:NETLIST:REPORT of a hardened block")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rewire", action="store_true",
                        help="break one SI connection in the top's netlist")
    parser.add_argument("--compared", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    platform_dir = os.environ.get("PLATFORM_DIR") or fail("PLATFORM_DIR is not set")
    here = os.path.dirname(os.path.abspath(__file__))
    sequential_file = os.path.join(here, "..", "tb", "scan", "asap7_sequential.v")

    # Netlists and chain lengths
    top_netlist = read(args.netlist)
    if args.rewire:
        top_netlist = rewire(top_netlist)
    netlists = {args.netlist: top_netlist}
    block_reports = {}
    for entry in args.block:
        master, netlist, report = entry.split(":")
        netlists[netlist] = read(netlist)
        block_reports[master] = report
    lengths = chain_lengths(args.chains, top_netlist, block_reports)
    ports = top_ports(top_netlist, args.top)
    width = next((w for d, n, w in ports if n == "scan_in"), 0)
    if width == 0 or sorted(lengths) != list(range(width)):
        fail(f"chains {sorted(lengths)} don't match scan_in[{width - 1}:0]")
    ordered = [lengths[chain] for chain in range(width)]

    # Cell models
    defined = set()
    used = set()
    for text in netlists.values():
        defined.update(re.findall(r"^module (\w+)", text, re.M))
        used.update(match.group(1) for match in INSTANCE.finditer(text))
    kit = kit_models(platform_dir)
    stubs = lef_stubs(args.lef)
    sequential = sequential_models(sequential_file)
    library = []
    for master in sorted(used - defined - sequential):
        if master in stubs:
            library.append(stubs[master])
            continue
        base = FLAVOUR.sub("_ASAP7_75t_R", master)
        if base not in kit:
            fail(f"no model for {master}")
        library.append(kit[base].replace(f"module {base}", f"module {master}", 1))
    cells_file = os.path.join(args.out, "cells.v")
    with open(cells_file, "w") as channel:
        channel.write("// Generated by scripts/scan_shift.py from the kit's models and memory LEF\n")
        channel.write("\n\n".join(library) + "\n")

    # Testbench and netlists of this run
    files = [os.path.join(args.out, "scan_shift_tb.v"), sequential_file, cells_file]
    with open(files[0], "w") as channel:
        channel.write("// Generated by scripts/scan_shift.py\n")
        channel.write(testbench(args.top, ports, ordered, args.compared))
    for path, text in netlists.items():
        if path == args.netlist and args.rewire:
            path = os.path.join(args.out, "rewired.v")
            with open(path, "w") as channel:
                channel.write(text)
        files.append(path)

    # Simulation
    image = os.path.join(args.out, "scan_shift.vvp")
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        try:
            build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + files,
                                   stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            if build.returncode != 0:
                fail(f"iverilog failed, see {log_path}")
            run = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"simulation did not finish: {error}")
        log.write(run.stdout)

    results = re.findall(r"^chain (\d+) length (\d+) compared (\d+) errors (\d+) unknown (\d+)$",
                         run.stdout, re.M)
    verdict = re.search(r"^scan shift (PASS|FAIL)$", run.stdout, re.M)
    for line in results:
        print("scan shift: chain {} length {} compared {} errors {} unknown {}".format(*line))
    if len(results) != width or not verdict or run.returncode != 0:
        fail(f"simulation gave {len(results)} of {width} chain results, see {log_path}")
    if verdict.group(1) != "PASS":
        fail(f"chains with errors, see {log_path}")
    print("scan shift PASS")


if __name__ == "__main__":
    main()
