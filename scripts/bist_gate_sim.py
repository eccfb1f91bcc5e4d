#!/usr/bin/env python3
import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

from scan_shift_sim import CheckError, defined_modules, write_cell_models

ROUTES = ("tap", "ahb")
TESTBENCH_TOP = "mdu_bist_gate_tb"


# NETLISTS
# The top must reach its slices as the slice netlist, so the top netlist may not define mdu_slice
# and neither file may hold behavioural code.
def read_netlists(top_path, slice_path):
    texts = {}
    for level, path in (("mdu_top", top_path), ("mdu_slice", slice_path)):
        if not os.path.isfile(path):
            raise CheckError(f"no netlist of {level} at {path}")
        with open(path) as stream:
            texts[level] = stream.read()
        if level not in defined_modules(texts[level]):
            raise CheckError(f"{path} holds no module {level}")
        if re.search(r"^\s*(always|initial)\b", texts[level], re.M):
            raise CheckError(f"{path} holds behavioural code, not a netlist")
    if "mdu_slice" in defined_modules(texts["mdu_top"]):
        raise CheckError(f"{top_path} defines mdu_slice itself")
    slices = re.findall(r"^\s*mdu_slice\s+(\S+)\s*\(", texts["mdu_top"], re.M)
    if len(slices) != 4:
        raise CheckError(f"{top_path} instantiates mdu_slice {len(slices)} times, expected 4")
    return slices


# FAULT PLAN
def read_faults(items):
    faults = {route: [] for route in ROUTES}
    for item in items:
        route, _, spec = item.partition("=")
        if route not in faults or not re.fullmatch(r"\w+(:-?\d+){4}((:-?\d+){3})?", spec):
            raise CheckError(f"fault {item} is not ROUTE=KIND:MACRO:ROW:COLUMN:VALUE[:ROW:COLUMN:RISING] "
                             f"with ROUTE tap or ahb")
        faults[route].append(spec)
    return faults


# ONE ROUTE
def run_route(route, faults, file_list, args):
    folder = os.path.join(args.out, route)
    os.makedirs(folder, exist_ok=True)
    plusargs = [f"+route={route}", f"+run_cycles={args.cycles}", f"+tolerance_pct={args.tolerance}",
                f"+faults={len(faults)}"]
    plusargs += [f"+fault{index}={spec}" for index, spec in enumerate(faults, 1)]
    command = args.simulate.format(files=file_list, top=TESTBENCH_TOP, plusargs=" ".join(plusargs))
    log = os.path.join(folder, "sim.log")
    start = time.time()
    with open(log, "w") as stream:
        stream.write(command + "\n")
        stream.flush()
        # The simulation runs in a session of its own, so a time-out ends it and not only the shell.
        process = subprocess.Popen(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.time() - start
    with open(log) as stream:
        output = stream.read()

    runs = re.findall(r"^RUN (\w+) (.*) status (\S+) expected (\S+) cycles (\S+) (PASS|FAIL)$", output, re.M)
    expected_runs = len(faults) + 2
    failed = sum(1 for run in runs if run[5] != "PASS") + max(expected_runs - len(runs), 0)
    for line in re.findall(r"^ERROR .*$", output, re.M):
        print(f"{route}: {line}")
    for run in runs:
        print(f"{route}: {run[1]}: status {run[2]}, expected {run[3]}, {run[4]} cycles, {run[5]}")
    verdict = re.search(r"^BIST (PASS|FAIL)", output, re.M)
    problem = ""
    if status is None:
        problem = f"time-out after {args.timeout} s"
    elif len(runs) < expected_runs:
        problem = f"{len(runs)} of {expected_runs} runs reported (exit {status})"
    elif status != 0:
        problem = f"the simulation ended with exit {status}"
    elif not verdict:
        problem = "no verdict"
    elif verdict[1] != "PASS":
        problem = "the testbench reported errors"
    if problem:
        print(f"{route}: {problem}; see {log}")
        failed = max(failed, 1)
    longest = re.search(r"^LONGEST (\d+)", output, re.M)
    print(f"{route}: {seconds:.1f} s")
    return failed, len(runs), int(longest[1]) if longest else 0, problem


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST through the TAP and AHB-Lite on the final "
                                                 "netlists of the top and its four slices.")
    parser.add_argument("--top-netlist", default="build/mdu_top/final.v")
    parser.add_argument("--slice-netlist", default="build/mdu_slice/final.v")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("models/*.v")))
    parser.add_argument("--fault-package", default="tb/mdu_fault_pkg.sv")
    parser.add_argument("--testbench", default="tb/mdu_bist_gate_tb.sv")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--fault", action="append", default=[], metavar="ROUTE=SPEC")
    parser.add_argument("--cycles", type=int, required=True, help="expected clk cycles of one run")
    parser.add_argument("--tolerance", type=int, default=1, help="percent")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    parser.add_argument("--out", default="build/checks/bist")
    parser.add_argument("--result", default="build/checks/bist.txt")
    args = parser.parse_args()

    failed, runs, longest, notes = 0, 0, 0, []
    faults = {route: [] for route in ROUTES}
    try:
        faults = read_faults(args.fault)
        read_netlists(args.top_netlist, args.slice_netlist)
        for path in args.models + [args.fault_package, args.testbench]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        os.makedirs(args.out, exist_ok=True)
        models = write_cell_models(args.flow_home, os.path.join(args.out, "cells"))
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as stream:
            for path in models + args.models + [args.fault_package, args.top_netlist, args.slice_netlist,
                                                 args.testbench]:
                stream.write(os.path.abspath(path) + "\n")
        for route in ROUTES:
            route_failed, route_runs, route_longest, problem = run_route(route, faults[route], file_list, args)
            failed += route_failed
            runs += route_runs
            longest = max(longest, route_longest)
            if problem:
                notes.append(f"{route}: {problem}")
    except (CheckError, OSError, ValueError) as error:
        print(f"bist: {error}")
        failed = max(failed, 1)
        notes.append(str(error))

    planted = sum(len(specs) for specs in faults.values())
    verdict = "PASS" if failed == 0 and runs > 0 else "FAIL"
    note = (f"{runs} runs through the TAP and AHB-Lite on the final netlists, {planted} planted faults, "
            f"longest run {longest} cycles of {args.cycles} expected")
    if notes:
        note += ", " + ", ".join(notes)
    line = f"bist {failed} 0 {verdict} {note}"
    os.makedirs(os.path.dirname(args.result) or ".", exist_ok=True)
    with open(args.result, "w") as stream:
        stream.write(line + "\n")
    print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
