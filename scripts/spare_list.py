#!/usr/bin/env python3
"""The hand-off list of release 1.2's spare cells: cluster, class, kind, place and clock of
each, read from the levels' final DEFs. A spare clock gate names its tap net, and a flop
behind one names the gate. A logic cluster's cells also name the nearest spare flop of clk
and its distance. With each level's skew table, every spare flop gets its skew to the
earliest and the latest register about its cluster at each corner. Given a level's
metal-only change list, each spare that the list connects is marked with the group of the
list it serves and the net it drives, and the spares left in each cluster are counted."""
import argparse
import glob
import os
import re
import sys

SPARE = re.compile(r"^spare_(c\d{2,})_\S+$")
# An ungated leaf of the tree carries its clock port's name.
LEAF = re.compile(r"^clknet_leaf_\d+_(\w+)$")
# A spare gate taps a net of the tree that feeds design clock gates.
TREE = re.compile(r"^clknet_(?:leaf_)?\d+_(\w+)$")
MASTER = re.compile(r"^([A-Z0-9]+?)x(p?\d[\dp]*)[A-Za-z]*_ASAP7_75t_[A-Z]+$")
KINDS = {
    "INV": "inverter", "CKINVDC": "inverter", "BUF": "buffer", "NAND2": "nand2", "NOR2": "nor2",
    "NAND3": "nand3", "NOR3": "nor3", "XOR2": "xor2", "XNOR2": "xnor2", "AOI22": "aoi22",
    "OAI22": "oai22", "AO21": "ao21", "OA21": "oa21", "SDFH": "scan_flop", "TIELO": "tie_low",
    "TIEHI": "tie_high", "ICG": "clock_gate",
}
COLUMNS = ("level", "cluster", "class", "instance", "kind", "master", "x", "y", "orientation", "clock_net",
           "clock_gate", "nearest_clk_flop", "distance_um", "SS_to_earliest_ps", "SS_to_latest_ps",
           "FF_to_earliest_ps", "FF_to_latest_ps")
USE_COLUMNS = ("use", "drives")
OUTPUT_PINS = ("Y", "QN", "GCLK", "H", "L")
GROUP = re.compile(r"^# ([A-Z][A-Z0-9 -]+)$")
CONNECT = re.compile(r"^\s*metal_connect\s+(spare_c\d{2,}_\S+)\s")
SKEW_CORNERS = ("SS", "FF")
MAIN_CLOCK = "clk"


def kind_of(master):
    match = MASTER.match(master)
    function = match[1] if match else master
    return KINDS.get(function, function.lower())


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no {name} section")
    return [statement.strip() for statement in match[1].split(";") if statement.strip().startswith("-")]


def spare_cells(path, sizes, skews):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise ValueError(f"{path} has no DESIGN or UNITS line")
    dbu = int(units[1])

    # Clock nets of the spare flops and gates, and the nets the gates drive
    clocks = {}
    gate_of = {}
    drives = {}
    for statement in section(text, "NETS", path):
        net = statement.split()[1]
        for instance, pin in re.findall(r"\(\s+(spare_c\d{2,}_\S+)\s+(\w+)\s+\)", statement):
            if pin in OUTPUT_PINS:
                drives[instance] = net
        for instance in re.findall(r"\(\s+(spare_c\d{2,}_\S+)\s+CLK\s+\)", statement):
            clocks[instance] = net
        for instance in re.findall(r"\(\s+(spare_c\d{2,}_\S+)\s+GCLK\s+\)", statement):
            gate_of[net] = instance
    ports = {statement.split()[1] for statement in section(text, "PINS", path)}

    cells = []
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        instance, master = words[1], words[2]
        if instance.startswith("spare_") and not SPARE.match(instance):
            raise ValueError(f"{instance} in {path} belongs to no cluster")
        match = SPARE.match(instance)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise ValueError(f"{instance} in {path} is not placed")
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} of {instance}")
        width, height = sizes[master]
        orientation = place[3]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place[1]) / dbu + width / 2
        y = int(place[2]) / dbu + height / 2
        kind = kind_of(master)
        clock = clocks.get(instance, "open") if kind in ("scan_flop", "clock_gate") else ""
        domain, gate = "", ""
        if kind == "scan_flop" and clock in gate_of:
            gate = gate_of[clock]
            tap = TREE.match(clocks.get(gate, "open"))
            if not gate.startswith(f"spare_{match[1]}_") or not tap or tap[1] not in ports:
                raise ValueError(f"{instance} in {path} is clocked by {gate}, no spare gate of its cluster on the tree")
            domain = tap[1]
        elif kind == "scan_flop":
            leaf = LEAF.match(clock)
            if not leaf or leaf[1] not in ports:
                raise ValueError(f"{instance} in {path} is clocked from {clock}, no ungated leaf of a clock port")
            domain = leaf[1]
        elif kind == "clock_gate" and not TREE.match(clock):
            raise ValueError(f"{instance} in {path} taps {clock}, no net of the clock tree")
        cells.append([design[1], match[1], instance, kind, master, x, y, orientation, clock, domain, gate])

    # Class of each cluster, and the nearest clk flop of each logic cluster's cells
    domains = {}
    for cell in cells:
        domains.setdefault(cell[1], set())
        if cell[9]:
            domains[cell[1]].add(cell[9])
    clk_flops = [cell for cell in cells if cell[9] == MAIN_CLOCK]
    rows = []
    for cell in cells:
        level, cluster, instance, kind, master, x, y, orientation, clock, domain, gate = cell
        group = "+".join(sorted(domains[cluster])) or "logic"
        nearest, distance = "", ""
        if group == "logic":
            if not clk_flops:
                raise ValueError(f"{path} holds no spare flop of {MAIN_CLOCK}")
            best = min(clk_flops, key=lambda flop: abs(flop[5] - x) + abs(flop[6] - y))
            nearest, distance = best[2], f"{abs(best[5] - x) + abs(best[6] - y):.1f}"
        skew = ("",) * 4
        if kind == "scan_flop":
            if instance not in skews:
                raise ValueError(f"{instance} of {path} has no row in its skew table")
            skew = skews[instance]
        rows.append((level, cluster, group, instance, kind, master, f"{x:.3f}", f"{y:.3f}", orientation, clock,
                     gate, nearest, distance) + skew + (drives.get(instance, ""),))
    return rows


def read_change(path):
    """The group of the change list that first connects each spare."""
    uses, group = {}, ""
    with open(path) as stream:
        for line in stream:
            header = GROUP.match(line.rstrip())
            if header:
                group = header[1].lower()
                continue
            connect = CONNECT.match(line)
            if connect and connect[1] not in uses:
                if not group:
                    raise ValueError(f"{path}: {connect[1]} is connected before any group")
                uses[connect[1]] = group
    if not uses:
        raise ValueError(f"{path} connects no spare")
    return uses


def read_skews(path):
    """The skew table's columns for each spare flop: to the earliest and latest register at SS
    and at FF."""
    skews, header = {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                wanted = [f"{corner}_{edge}" for corner in SKEW_CORNERS for edge in ("to_earliest", "to_latest")]
                missing = [name for name in wanted if name not in header]
                if missing:
                    raise ValueError(f"{path} has no column {missing[0]}")
                columns = [header.index(name) for name in wanted]
                continue
            if len(fields) != len(header):
                raise ValueError(f"unreadable line in {path}: {line.strip()}")
            skews[fields[0]] = tuple(fields[i] for i in columns)
    if header is None:
        raise ValueError(f"{path} has no header")
    return skews


def main():
    parser = argparse.ArgumentParser(description="Hand-off list of the spare cells in final DEFs.")
    parser.add_argument("defs", nargs="+", metavar="DEF", help="a level's final DEF")
    parser.add_argument("--lef", action="append", help="cell LEF for the sizes (default: the kit's cell LEFs)")
    parser.add_argument("--skew", action="append", required=True,
                        help="a level's spare skew table, one for each DEF in the same order")
    parser.add_argument("--change", action="append", default=[], metavar="LEVEL=LIST",
                        help="a level's metal-only change list, whose spares are marked as used")
    parser.add_argument("--output", help="list to write (default: standard output)")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    try:
        if not lefs:
            raise ValueError("no cell LEF found")
        sizes = read_sizes(lefs)
        rows = []
        if len(args.skew) != len(args.defs):
            raise ValueError("give one skew table for each DEF")
        changes = {}
        for item in args.change:
            level, _, path = item.partition("=")
            if not path:
                raise ValueError(f"--change {item}: give LEVEL=LIST")
            changes[level] = read_change(path)
        for path, skew in zip(args.defs, args.skew):
            cells = spare_cells(path, sizes, read_skews(skew))
            if not cells:
                raise ValueError(f"{path} holds no spare cell")
            rows.extend(sorted(cells, key=lambda row: (row[1], row[3])))
        levels = {row[0] for row in rows}
        for level, uses in changes.items():
            if level not in levels:
                raise ValueError(f"--change names {level}, which no DEF holds")
            known = {row[3] for row in rows if row[0] == level}
            unknown = sorted(set(uses) - known)
            if unknown:
                raise ValueError(f"the change list of {level} connects {unknown[0]}, no spare of its DEF")
        # A used spare drives a net of the change, an unused one nothing.
        marked = []
        for row in rows:
            use = changes.get(row[0], {}).get(row[3], "")
            net = row[-1]
            if use and not net and row[4] not in ("tie_low", "tie_high"):
                raise ValueError(f"{row[3]} is in the change list of {row[0]} but drives no net")
            marked.append(row[:-1] + ((use, net if use else "") if changes else ()))
        rows = marked
    except (OSError, ValueError) as error:
        sys.exit(f"spare_list: {error}")

    sources = args.defs + args.skew + [item.partition("=")[2] for item in args.change]
    lines = [f"# Generated by scripts/spare_list.py from {' '.join(sources)}; do not edit.",
             "# skew: the flop's clock arrival less the earliest and the latest register of its domain about its cluster"]
    if args.change:
        lines.append("# use: the group of the metal-only change that the spare serves; drives: its output net")
        for level, cluster in sorted({row[:2] for row in rows if row[0] in {i.partition('=')[0] for i in args.change}}):
            members = [row for row in rows if row[:2] == (level, cluster)]
            used = [row for row in members if row[-2]]
            if used:
                left = ", ".join(sorted(row[3].split("_", 2)[2] for row in members if not row[-2]))
                lines.append(f"# left in {level} {cluster}: {len(members) - len(used)} of {len(members)} ({left})")
    lines.append("\t".join(COLUMNS + (USE_COLUMNS if args.change else ())))
    lines += ["\t".join(row) for row in rows]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    flops = sum(row[4] == "scan_flop" for row in rows)
    gates = sum(row[4] == "clock_gate" for row in rows)
    logic = len({row[:2] for row in rows if row[2] == "logic"})
    print(f"spare_list: {len(rows)} spare cells, {flops} flops, {gates} clock gates, {len({row[:2] for row in rows})} clusters, "
          f"{logic} of them logic clusters",
          file=sys.stderr)


if __name__ == "__main__":
    main()
