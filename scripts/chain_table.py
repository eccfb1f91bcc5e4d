#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAINS = 16
SLICES = 4
SLICE_CELL = "mdu_slice"
STITCH_HEADER = ["chain", "position", "instance", "cell", "clock"]
REPORT_HEADER = ["chain", "flops", "lockups", "blocks", "inverted", "last"]


class ReportError(Exception):
    pass


def kind_of(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("DLL"):
        return "lockup"
    if cell == SLICE_CELL:
        return "block"
    return None


# READERS
def read_stitching(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: stitching report missing")
    chains = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != STITCH_HEADER:
        raise ReportError(f"{path}:1: header is not {' '.join(STITCH_HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(STITCH_HEADER):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(STITCH_HEADER)}")
        chain, position, instance, cell, clock = fields
        if not (chain.isdigit() and int(chain) < CHAINS):
            raise ReportError(f"{path}:{number}: chain '{chain}' outside 0 to {CHAINS - 1}")
        rows = chains.setdefault(int(chain), [])
        if position != str(len(rows) + 1):
            raise ReportError(f"{path}:{number}: position {position} on chain {chain}, expected {len(rows) + 1}")
        if kind_of(cell) is None:
            raise ReportError(f"{path}:{number}: cell {cell} is no scan flop, lockup latch or slice")
        rows.append((instance, cell, clock, number))
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        raise ReportError(f"{path}: chains {missing} absent")
    return chains


def read_scan_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: chain trace report missing")
    with open(path) as file:
        lines = [line for line in file.read().splitlines() if line.strip()]
    if not lines or lines[0].split() != REPORT_HEADER:
        raise ReportError(f"{path}:1: header is not {' '.join(REPORT_HEADER)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(REPORT_HEADER) or not all(field.isdigit() for field in fields[:5]):
            raise ReportError(f"{path}:{number}: malformed line '{line}'")
        chain, flops, lockups, blocks, inverted = (int(field) for field in fields[:5])
        if chain >= CHAINS or chain in chains or inverted > 1:
            raise ReportError(f"{path}:{number}: bad chain number or inversion in '{line}'")
        chains[chain] = {"flops": flops, "lockups": lockups, "blocks": blocks, "inverted": inverted}
    if sorted(chains) != list(range(CHAINS)):
        raise ReportError(f"{path}: {len(chains)} chains, expected {CHAINS}")
    return chains


# SEGMENT CHECKS
# A segment is a run of flops grouped by clock, a lockup latch at every change of clock and
# one named u_lockup_<k> at its end, then the slices when the level holds them.
def segment(path, chain, rows, with_slices):
    groups = []
    lockups = []
    slices = []
    previous = None
    for instance, cell, clock, number in rows:
        kind = kind_of(cell)
        where = f"{path}:{number}"
        if kind == "block":
            if not with_slices:
                raise ReportError(f"{where}: slice {instance} inside a slice chain")
            if previous != "end":
                raise ReportError(f"{where}: chain {chain} enters {instance} without an end lockup latch")
            slices.append(instance)
            continue
        if slices:
            raise ReportError(f"{where}: chain {chain} has {instance} after the slices")
        if previous == "end":
            raise ReportError(f"{where}: chain {chain} goes on after its end latch")
        if kind == "flop":
            if groups and previous == "flop" and groups[-1][0] != clock:
                raise ReportError(f"{where}: chain {chain} changes from {groups[-1][0]} to {clock} without a lockup latch")
            if groups and previous == "lockup" and groups[-1][0] == clock:
                raise ReportError(f"{where}: chain {chain} has a lockup latch without a change of clock")
            if groups and groups[-1][0] == clock:
                groups[-1][1] += 1
            else:
                groups.append([clock, 1])
            previous = "flop"
            continue
        if previous != "flop":
            raise ReportError(f"{where}: lockup latch {instance} does not follow a flop")
        if clock != groups[-1][0]:
            raise ReportError(f"{where}: lockup latch {instance} on {clock} after {groups[-1][0]} flops")
        lockups.append(instance)
        if instance == f"u_lockup_{chain}":
            previous = "end"
        elif re.fullmatch(rf"u_lockup_{chain}_\d+", instance):
            previous = "lockup"
        else:
            raise ReportError(f"{where}: lockup latch {instance} is not named for chain {chain}")
    if previous not in ("end", None) or not groups:
        raise ReportError(f"{path}: chain {chain} has no flops or no end lockup latch u_lockup_{chain}")
    if with_slices and slices != [f"u_slice{index}" for index in range(SLICES)]:
        raise ReportError(f"{path}: chain {chain} passes {slices}, expected u_slice0 to u_slice{SLICES - 1} in order")
    return {"groups": groups, "lockups": lockups, "flops": sum(count for _, count in groups)}


def check_against(path, chain, traced, flops, lockups, blocks):
    found = (traced["flops"], traced["lockups"], traced["blocks"])
    if found != (flops, lockups, blocks):
        raise ReportError(f"{path}: chain {chain} traced as {found} flops, lockups and slices, "
                          f"stitched as {(flops, lockups, blocks)}; the reports come from different runs")


def load_level(directory, with_slices, slice_level=None):
    stitch_path = os.path.join(directory, "scan_chains.tsv")
    report_path = os.path.join(directory, "scan_report.txt")
    stitched = read_stitching(stitch_path)
    traced = read_scan_report(report_path)
    level = {}
    for chain in range(CHAINS):
        summary = segment(stitch_path, chain, stitched[chain], with_slices)
        flops = summary["flops"]
        blocks = 0
        if with_slices:
            flops += SLICES * slice_level[chain]["flops"]
            blocks = SLICES
        check_against(report_path, chain, traced[chain], flops, len(summary["lockups"]), blocks)
        summary["length"] = flops
        summary["inverted"] = traced[chain]["inverted"]
        level[chain] = summary
    return level


# DOCUMENT
def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def yes_no(value):
    return "yes" if value else "no"


def spread(lengths):
    return 100.0 * (max(lengths) - min(lengths)) / max(lengths)


def write_document(path, command, slice_level, top_level):
    title = "Scan chains"
    lines = [title, "=" * len(title), ""]
    lines += [f"Generated by ``{command}`` from the stitching reports of the committed flow "
              "(``scan_chains.tsv`` and ``scan_report.txt`` of each level). Do not edit.", ""]
    lines += ["Lengths count scan flops, which is also the number of shift cycles to load a chain, "
              "because a lockup latch adds no cycle. A chain marked inverted delivers at "
              "``scan_out`` the complement of the pattern shifted into ``scan_in``, because the "
              "scan flops pass data on from their inverted output.", ""]

    if top_level is None:
        lines += ["Unit", "----", "",
                  "The top's stitching reports were not available when this file was generated, so "
                  "only the slice segments are listed. Rerun the command after the top is placed.", ""]
    else:
        rows = []
        for chain in range(CHAINS):
            top = top_level[chain]
            clocks = ", ".join(f"``{clock}``" for clock, _ in top["groups"])
            counts = " + ".join(str(count) for _, count in top["groups"])
            counts += f", {slice_level[chain]['flops']}" * SLICES
            latches = len(top["lockups"]) + SLICES * len(slice_level[chain]["lockups"])
            rows.append([str(chain), f"``scan_in[{chain}]`` to ``scan_out[{chain}]``",
                         f"top ({clocks}), slices 0 to {SLICES - 1}", counts,
                         str(top["length"]), str(latches), yes_no(top["inverted"])])
        lengths = [top_level[chain]["length"] for chain in range(CHAINS)]
        lines += ["Unit", "----", ""]
        lines += table(["chain", "ports", "segments", "flops per segment", "length",
                        "lockup latches", "inverted"], rows, [6, 22, 22, 22, 8, 10, 10])
        lines += [f"The chains hold {sum(lengths):,} flops. Lengths run from {min(lengths)} to "
                  f"{max(lengths)}, a spread of {spread(lengths):.1f}% of the longest.", ""]

        rows = []
        for chain in range(CHAINS):
            top = top_level[chain]
            order = []
            for (clock, count), latch in zip(top["groups"], top["lockups"]):
                order.append(f"{count} ``{clock}``, ``{latch}``")
            rows.append([str(chain), ", ".join(order)])
        lines += ["Top segments", "------------", "",
                  "Each top segment is listed in shift order, flops by clock followed by the lockup "
                  "latch that closes each group. The latch is clocked by the group before it.", ""]
        lines += table(["chain", "shift order"], rows, [8, 92])

    rows = []
    for chain in range(CHAINS):
        part = slice_level[chain]
        clocks = ", ".join(f"``{clock}``" for clock, _ in part["groups"])
        rows.append([str(chain), str(part["flops"]), clocks, f"``{part['lockups'][-1]}``",
                     yes_no(part["inverted"])])
    lengths = [slice_level[chain]["length"] for chain in range(CHAINS)]
    lines += ["Slice segments", "--------------", "",
              "All four slices carry the same segments, segment *k* on chain *k*, entered at the "
              f"slice's ``scan_in[k]`` and left at its ``scan_out[k]``. A slice holds {sum(lengths):,} "
              "scan flops.", ""]
    lines += table(["chain", "flops", "clock", "end latch", "inverted"], rows, [10, 15, 15, 40, 20])

    with open(path, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain tables from the stitching reports.")
    parser.add_argument("--slice", default="build/mdu_slice", help="folder of the slice's reports")
    parser.add_argument("--top", default="build/mdu_top", help="folder of the top's reports")
    parser.add_argument("--slice-only", action="store_true",
                        help="list the slice segments alone when the top has not been placed")
    parser.add_argument("--output", default="doc/scan_chains.rst")
    args = parser.parse_args()

    command = "scripts/chain_table.py"
    try:
        slice_level = load_level(args.slice, False)
        top_level = None if args.slice_only else load_level(args.top, True, slice_level)
    except ReportError as error:
        print(f"chain_table: {error}", file=sys.stderr)
        return 1

    write_document(args.output, command, slice_level, top_level)
    print(f"chain_table: wrote {args.output}" + (" without the top" if top_level is None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
