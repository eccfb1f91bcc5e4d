#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

from chain_table import ChainError, trace_level

CELL_MODELS = "platforms/asap7/verilog/stdcell"
VT_FLAVOURS = ("R", "L", "SL")
PERIOD_NS = 10
MARGIN = 24             # over the chain count, since chain k's walking bit enters at cycle k + 1
POWER_CYCLES = 100


class CheckError(Exception):
    pass


# CHAIN DESCRIPTION
def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain description at {path}")
    chains = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "cell"]:
            raise CheckError(f"{path} does not start with the columns chain, position, instance, cell")
        for line in stream:
            if not line.strip():
                continue
            chain, position, instance, cell = line.rstrip("\n").split("\t")[:4]
            chains.setdefault(int(chain), []).append((int(position), instance, cell))
    for chain in chains:
        chains[chain].sort()
    return chains


# With --trace the lengths and polarities come from the netlists themselves, traced from
# scan_in to scan_out, for chains that a metal change altered after stitching.
def traced_chains(level, files, cache):
    try:
        if "mdu_slice" not in cache:
            cache["mdu_slice"] = trace_level(files["mdu_slice"]["netlist"], "mdu_slice")
        if level not in cache:
            cache[level] = trace_level(files[level]["netlist"], level, cache["mdu_slice"])
    except ChainError as error:
        raise CheckError(str(error)) from None
    chains = cache[level]["chains"]
    return ({chain: summary["length"] for chain, summary in chains.items()},
            {chain: summary["inverted"] for chain, summary in chains.items()})


def chain_lengths(level, files):
    """Flops between scan_in[k] and scan_out[k], with those of every hardened block on the way."""
    chains = read_chains(files[level]["chains"])
    lengths = {}
    for chain, elements in chains.items():
        flops = 0
        for _, instance, cell in elements:
            if cell.startswith("SDFH"):
                flops += 1
            elif cell in files:
                block = chain_lengths(cell, files)
                if chain not in block:
                    raise CheckError(f"{instance} ({cell}) has no chain {chain}")
                flops += block[chain]
            elif not cell.startswith("DLL"):
                raise CheckError(f"chain {chain} of {level} holds {instance} ({cell}), which is neither a scan flop, "
                                 f"a lockup latch nor a block with a netlist")
        lengths[chain] = flops
    return lengths


# NETLIST PORTS
def read_ports(path, module):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    with open(path) as stream:
        text = stream.read()
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise CheckError(f"{path} holds no module {module}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body[1], re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports.append((direction, name, width))
    return ports, text


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT cells get renamed copies. Flop and latch
# outputs get 50 ps of delay in the copies because the netlist has a built clock tree. With zero
# delay a simulator may let a flop behind a short branch change before one behind a long branch
# has sampled it.
def write_cell_models(flow_home, folder):
    sources = sorted(glob.glob(os.path.join(flow_home, CELL_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise CheckError(f"no cell models under {os.path.join(flow_home, CELL_MODELS)}")
    os.makedirs(folder, exist_ok=True)
    written = []
    for flavour in VT_FLAVOURS:
        for source in sources:
            with open(source) as stream:
                text = stream.read()
            if flavour != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\s*$", "", text, flags=re.S | re.M)
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            if "_SEQ_" in source:
                text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.05) (\2, ", text, flags=re.M)
            target = os.path.join(folder, os.path.basename(source).replace("_RVT_", f"_{flavour}_"))
            with open(target, "w") as stream:
                stream.write(text)
            written.append(target)
    physical = os.path.join(folder, "physical.v")
    with open(physical, "w") as stream:
        for flavour in VT_FLAVOURS:
            for name in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2",
                         "DECAPx4", "DECAPx6", "DECAPx10"):
                stream.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
    written.append(physical)
    return written


# TESTBENCH
# Every clock port takes the one tester clock. Chain k is fed with a walking one, a walking zero
# and then 0011 repeated. scan_out[k] must give the same stream LENGTH[k] cycles later, inverted
# where the chain inverts. Without a trace that is where it holds an odd number of flops, since
# the scan flop has only QN.
def write_testbench(path, top, ports, design, lengths, inverted, vcd):
    clocks = {clock["port"] for clock in design.get("clocks") or []}
    resets = [design["reset"]] if design.get("reset") else []
    resets += design.get("more_resets") or []
    levels = {reset["port"]: 0 if reset.get("active") == "low" else 1 for reset in resets}
    held = {"scan_en": 1, "test_mode": 1}
    for reset, active in levels.items():
        held[reset] = 1 - active
    chains = len(lengths)
    longest = max(lengths.values())
    walk = longest + MARGIN
    fill = longest + MARGIN + POWER_CYCLES
    cycles = 2 * walk + fill

    connections = []
    for direction, name, width in ports:
        if direction == "output":
            connections.append(f".{name}({name if name == 'scan_out' else ''})")
        elif name in clocks:
            connections.append(f".{name}(tester_clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            value = held.get(name, 0)
            bits = max(width, 1)
            connections.append(f".{name}({bits}'b{str(value) * bits})")
    missing = {"scan_in", "scan_out", "scan_en"} - {name for _, name, _ in ports}
    if missing:
        raise CheckError(f"{top} has no port {', '.join(sorted(missing))}")

    port_list = ",\n    ".join(connections)
    length_list = ", ".join(str(lengths[chain]) for chain in range(chains))
    inverted_list = ", ".join(str(int(inverted[chain])) for chain in range(chains))
    dump = ""
    if vcd:
        dump = f"""
      if (cycle == 2 * WALK + FILL - POWER_CYCLES) begin
        $dumpfile("{vcd}");
        $dumpvars(0, dut);
      end"""
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int WALK = {walk};
  localparam int FILL = {fill};
  localparam int CYCLES = {cycles};
  localparam int POWER_CYCLES = {POWER_CYCLES};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted_list}}};

  reg tester_clock = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int failed;
  int cycle;

  {top} dut (
    {port_list}
  );

  function automatic bit pattern(int chain, int at);
    if (at < WALK) return at == chain + 1;
    if (at < 2 * WALK) return at != WALK + chain + 1;
    return ((at - 2 * WALK + chain) >> 1) & 1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    for (cycle = 0; cycle < CYCLES; cycle++) begin{dump}
      #{PERIOD_NS / 2};
      tester_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #{PERIOD_NS / 2 - 1};
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      #1;
      tester_clock = 1'b1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d checked %0d mismatches %0d unknown %0d first %0d", chain, LENGTH[chain],
               CYCLES - LENGTH[chain], errors[chain], unknown[chain], first_error[chain]);
      if (errors[chain] || unknown[chain]) failed++;
    end
    if (failed) $error("SCAN FAIL %0d chains", failed);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


# LEVEL
def run_level(level, files, args, traced):
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    for old in ("shift.vcd", "sim.log"):
        if os.path.exists(os.path.join(folder, old)):
            os.remove(os.path.join(folder, old))
    if args.trace:
        lengths, inverted = traced_chains(level, files, traced)
    else:
        lengths = chain_lengths(level, files)
        inverted = {chain: length % 2 for chain, length in lengths.items()}
    ports, text = read_ports(files[level]["netlist"], level)
    widths = {name: width for _, name, width in ports}
    if sorted(lengths) != list(range(widths.get("scan_in", 0))):
        raise CheckError(f"the chain description of {level} names chains {sorted(lengths)}, "
                         f"and the netlist has {widths.get('scan_in', 0)} scan inputs")
    if min(lengths.values()) == 0:
        raise CheckError(f"{level} has a chain without flops")

    netlists = [files[level]["netlist"]]
    for name in files:
        if name != level and name in text and name not in defined_modules(text):
            netlists.append(files[name]["netlist"])
    for netlist in netlists[1:]:
        if not os.path.isfile(netlist):
            raise CheckError(f"no netlist at {netlist}")

    with open(args.design.replace("LEVEL", level)) as stream:
        design = json.load(stream)
    testbench = os.path.join(folder, "scan_shift_tb.sv")
    vcd = os.path.abspath(os.path.join(folder, "shift.vcd")) if args.vcd else ""
    write_testbench(testbench, level, ports, design, lengths, inverted, vcd)
    models = write_cell_models(args.flow_home, os.path.join(args.out, "cells"))
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as stream:
        for path in models + args.models + netlists + [testbench]:
            stream.write(os.path.abspath(path) + "\n")

    log = os.path.join(folder, "sim.log")
    command = args.simulate.format(files=file_list, top="scan_shift_tb")
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        output = stream.read()
    results = re.findall(r"^CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)", output, re.M)
    bad = sum(int(row[3]) + int(row[4]) for row in results)
    passed = status == 0 and len(results) == len(lengths) and bad == 0 and re.search(r"^SCAN PASS", output, re.M)
    for row in results:
        print(f"{level} chain {row[0]:>2}: {row[1]} flops, {row[2]} cycles checked, "
              f"{row[3]} mismatches, {row[4]} unknown" + (f", first at cycle {row[5]}" if row[5] != "-1" else ""))
    if not results:
        print(f"{level}: the simulation reported no chain (exit {status}); see {log}")
        bad = max(bad, 1)
    elif status != 0 and bad == 0:
        print(f"{level}: the simulation ended with exit {status}; see {log}")
        bad = 1
    return bool(passed), bad, len(lengths)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the final netlists.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--design", default="designs/LEVEL.json")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("models/*.v")))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--result", default="build/checks/scan.txt")
    parser.add_argument("--vcd", action="store_true", help="also write the activity of the last 0011 cycles")
    parser.add_argument("--trace", action="store_true",
                        help="take the chains from the netlists rather than from the stitching reports")
    args = parser.parse_args()

    files = {}
    for level in ("mdu_slice", "mdu_top"):
        files[level] = {"netlist": os.path.join(args.build, level, "final.v"),
                        "chains": os.path.join(args.build, level, "scan_chains.tsv")}
    for option, key in ((args.netlist, "netlist"), (args.chains, "chains")):
        for item in option:
            level, path = item.split("=", 1)
            files.setdefault(level, {})[key] = path

    verdict, bad, chains, traced = "PASS", 0, 0, {}
    for level in args.levels:
        try:
            passed, level_bad, level_chains = run_level(level, files, args, traced)
        except (CheckError, OSError, ValueError) as error:
            print(f"{level}: {error}")
            passed, level_bad, level_chains = False, 1, 0
        bad += level_bad
        chains += level_chains
        if not passed:
            verdict = "FAIL"

    os.makedirs(os.path.dirname(args.result) or ".", exist_ok=True)
    line = f"scan {bad} 0 {verdict} {chains} chains in {' '.join(args.levels)}"
    if args.trace:
        line += ", traced in the netlists"
    with open(args.result, "w") as stream:
        stream.write(line + "\n")
    print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
