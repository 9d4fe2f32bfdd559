#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELLS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../.."))

# clock gate model for the ICG cells
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"shift_sim: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    """Chains as scan_stitch.tcl lists them: index, domain, flops, latches, partitions."""
    chains = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] != "chain" or "flops" not in words or "partitions" not in words:
                fail(f"{path}: unreadable line: {line.strip()}")
            chains[int(words[1])] = {
                "domain": words[2],
                "flops": int(words[words.index("flops") + 1]),
                "partitions": words[words.index("partitions") + 1:],
            }
    if not chains:
        fail(f"{path}: no chains")
    return chains


def input_ports(netlist, top):
    """Input ports of the top module, with their widths."""
    with open(netlist) as file:
        text = file.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\(.*?\);(.*?)^\s*(wire|[A-Z])", text, re.S | re.M)
    if not match:
        fail(f"{netlist}: no module {top}")
    ports = []
    for width, name in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match.group(1), re.M):
        ports.append((name, width.strip()))
    return ports


def icarus_models(work):
    """The kit's Verilog models, with a copy of the sequential ones."""
    # The kit's models give flops no clock-to-output delay, so a flop behind a clock gate would sample
    # its neighbour's new value. The copy gives flop and latch outputs 20 ps.
    with open(os.path.join(CELLS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")) as file:
        sequential = file.read()
    sequential = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.02 (\1, \2);", sequential)
    sequential_copy = os.path.join(work, "sequential_delayed.v")
    with open(sequential_copy, "w") as file:
        file.write(sequential)
    models = [os.path.join(CELLS, name) for name in sorted(os.listdir(CELLS))
              if name.endswith(".v") and name not in ("dff.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    return models + [sequential_copy]


def verilator_models(work):
    """Behavioural models from the RVT Liberty files, which Verilator accepts."""
    libraries = sorted(glob.glob(os.path.join(LIBERTY, "*RVT_TT*.lib*")))
    if not libraries:
        fail(f"no RVT TT Liberty files in {LIBERTY}")
    commands = []
    clock_gates = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            clock_gates.update(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)", file.read(), re.M))
        commands.append(f"read_liberty -ignore_miss_func {library}")
    cells = os.path.join(work, "cells_liberty.v")
    commands.append(f"write_verilog -noattr {cells}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        fail("yosys stopped")

    # write the clock gates, which read_liberty skips for want of a latch function
    gates = os.path.join(work, "cells_icg.v")
    with open(gates, "w") as file:
        for name in sorted(clock_gates):
            file.write(CLOCK_GATE.format(name=name))

    # fillers, taps and decaps come from the kit's empty modules
    return [cells, gates, os.path.join(CELLS, "empty.v")]


# arguments
parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("--netlist", required=True, help="scanned netlist")
parser.add_argument("--top", required=True, help="module to test")
parser.add_argument("--chains", required=True, help="chain list written by scan_stitch.tcl")
parser.add_argument("--partition", action="append", default=[],
                    help="MODULE:NETLIST:CHAINS for a partition that the chains pass through")
parser.add_argument("--work", required=True, help="folder for the simulation")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--simulator", choices=("icarus", "verilator"), default="verilator")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

# expected chain lengths and inversions
chains = read_chains(args.chains)
partition_chains = {}
netlists = [args.netlist]
for entry in args.partition:
    module, netlist, listing = entry.split(":")
    partition_chains[module] = read_chains(listing)
    netlists.append(netlist)
expected = {}
for index, chain in sorted(chains.items()):
    length = chain["flops"]
    for partition in chain["partitions"]:
        instance, inner = partition.split(":")
        if not partition_chains:
            fail(f"chain {index} passes through {instance}, but no partition chains were given")
        # one kind of partition per level
        module = next(iter(partition_chains))
        length += partition_chains[module][int(inner)]["flops"]
    # Every SDFH stage inverts, and lockup latches neither invert nor add a cycle.
    expected[index] = (length, length % 2)
    print(f"shift_sim: chain {index} ({chain['domain']}) expects {length} stages, "
          f"{'inverted' if length % 2 else 'not inverted'}")
count = max(chains) + 1
cycles = max(length for length, _ in expected.values()) + 256

# netlists with every cell on the RVT models
sources = []
for number, netlist in enumerate(netlists):
    if not os.path.exists(netlist):
        fail(f"no netlist {netlist}")
    with open(netlist) as file:
        text = re.sub(r"_ASAP7_75t_(L|SL|SRAM)\b", "_ASAP7_75t_R", file.read())
    copy = os.path.join(args.work, f"netlist_{number}.v")
    with open(copy, "w") as file:
        file.write(text)
    sources.append(copy)

# cell and macro models
print(f"shift_sim: preparing cell models for {args.simulator}")
models = icarus_models(args.work) if args.simulator == "icarus" else verilator_models(args.work)
macros = [os.path.join(ROOT, "rtl/macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "rtl/macros")))]

# patterns
generator = random.Random(args.seed)
patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(count)]
with open(os.path.join(args.work, "pattern.mem"), "w") as file:
    for cycle in range(cycles):
        file.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(count))) + "\n")

# testbench: every clock at one 10 ns clock, scan_en high, other inputs low
connections = []
for name, width in input_ports(args.netlist, args.top):
    if name.startswith("clk"):
        connections.append(f".{name}(clock)")
    elif name == "scan_en":
        connections.append(".scan_en(1'b1)")
    elif name == "scan_in":
        connections.append(".scan_in(scan_in)")
    else:
        bits = int(width[1:].split(":")[0]) + 1 if width else 1
        connections.append(f".{name}({{{bits}{{1'b0}}}})")
connections.append(".scan_out(scan_out)")
bench = f"""`timescale 1ns/10ps
module shift_tb;
  reg clock = 1'b0;
  reg [{count - 1}:0] scan_in = {count}'d0;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer samples;

  {args.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    $readmemb("{args.work}/pattern.mem", pattern);
    samples = $fopen("{args.work}/samples.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(samples, "%b", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 1000 == 0) $display("shift_sim: cycle %0d of {cycles}", cycle);
    end
    $fclose(samples);
    $finish;
  end
endmodule
"""
bench_file = os.path.join(args.work, "shift_tb.v")
with open(bench_file, "w") as file:
    file.write(bench)

# compile and run
print(f"shift_sim: compiling {len(sources)} netlists with {args.simulator}")
sys.stdout.flush()
started = time.monotonic()
if args.simulator == "icarus":
    binary = os.path.join(args.work, "shift_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "shift_tb", bench_file] + sources + models + macros
    run = ["vvp", "-n", binary]
else:
    # keep each partition one module, compiled once for all its instances
    control = os.path.join(args.work, "shift_tb.vlt")
    with open(control, "w") as file:
        file.write("`verilator_config\n")
        for module in partition_chains:
            file.write(f'no_inline -module "{module}"\n')

    # Sequential models carry no delay here. Verilator settles the clock tree and clock gates before
    # it updates any flop, so a flop behind a clock gate still samples its neighbour's old value.
    # Start-up code is compiled without optimization, which saves a third of the compile time.
    build = os.path.join(args.work, "verilator")
    command = ["verilator", "--binary", "-O3", "-j", "4", "--top-module", "shift_tb", "--Mdir", build,
               "-o", "shift_tb", "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-MAKEFLAGS", "OPT_FAST=-O2", "-MAKEFLAGS", "OPT_SLOW=-O0",
               control, bench_file] + sources + models + macros
    run = [os.path.join(build, "shift_tb")]
result = subprocess.run(command, capture_output=True, text=True)
if result.returncode:
    print(result.stdout[-4000:] + result.stderr[-4000:])
    fail(f"{command[0]} stopped")
print(f"shift_sim: compiled in {time.monotonic() - started:.1f} s")
print(f"shift_sim: shifting {cycles} cycles")
sys.stdout.flush()
started = time.monotonic()
result = subprocess.run(run)
if result.returncode:
    fail(f"{os.path.basename(run[0])} stopped")
print(f"shift_sim: simulated in {time.monotonic() - started:.1f} s")

# compare each chain's output with its input, the chain's length later
with open(os.path.join(args.work, "samples.txt")) as file:
    samples = [line.strip() for line in file if line.strip()]
if len(samples) != cycles:
    fail(f"{len(samples)} samples for {cycles} cycles")
failures = 0
for chain, (length, inverted) in sorted(expected.items()):
    column = [sample[count - 1 - chain] for sample in samples]
    wrong = [cycle for cycle in range(length, cycles)
             if column[cycle] != str(patterns[chain][cycle - length] ^ inverted)]
    if not wrong:
        print(f"shift_sim: chain {chain} passes: {cycles - length} bits out after {length} stages")
        continue
    failures += 1
    found = "no delay up to the expected length matches"
    for delay in range(1, length + 1):
        for flip in (0, 1):
            if all(column[cycle] == str(patterns[chain][cycle - delay] ^ flip) for cycle in range(delay, cycles)):
                found = f"the output matches {delay} stages, {'inverted' if flip else 'not inverted'}"
                break
        else:
            continue
        break
    print(f"shift_sim: chain {chain} FAILS: {len(wrong)} of {cycles - length} bits wrong, "
          f"first at cycle {wrong[0]} ({column[wrong[0]]}); {found}")

if failures:
    fail(f"{failures} of {len(expected)} chains")
print(f"shift_sim: PASS, {len(expected)} chains")
