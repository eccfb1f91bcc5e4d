#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

CHAINS = 16
SLICES = 4
SLICE_CELL = "mdu_slice"
MAX_SPREAD = 5.0        # percent of the longest chain
CLOCK_PORTS = ("clk", "hclk", "tck")
STITCH_HEADER = ["chain", "position", "instance", "cell", "clock"]
SPARE = re.compile(r"spare_c\d+_")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


def kind_of(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("DLL"):
        return "lockup"
    if cell == SLICE_CELL:
        return "block"
    if cell.startswith("BUF"):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith("ICG"):
        return "gate"
    return None


def is_spare(instance):
    return SPARE.match(instance) is not None


# Names in the stitching report escape brackets, names in the netlist are escaped identifiers.
def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


# NETLIST
class Netlist:
    def __init__(self, path, module):
        if not os.path.isfile(path):
            raise ChainError(f"{path}: netlist missing")
        self.path = path
        self.module = module
        with open(path, "rb") as file:
            data = file.read()
        self.digest = hashlib.sha256(data).hexdigest()[:12]
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", data.decode())
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.parse(TOKEN.findall(text))

    def parse(self, tokens):
        try:
            start = next(index for index in range(len(tokens) - 1)
                         if tokens[index] == "module" and tokens[index + 1] == self.module)
        except StopIteration:
            raise ChainError(f"{self.path}: no module {self.module}") from None
        statement = []
        for token in tokens[start + 2:]:
            if token == "endmodule":
                return
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        raise ChainError(f"{self.path}: module {self.module} has no endmodule")

    def statement(self, tokens):
        if not tokens or tokens[0] == "(":
            return
        if tokens[0] in ("input", "output", "inout", "wire"):
            width = 1
            names = tokens[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    name = plain(name)
                    self.widths[name] = width
                    if tokens[0] != "wire":
                        self.ports[name] = tokens[0]
            return
        if tokens[0] == "assign":
            raise ChainError(f"{self.path}: assign statements are not read ({' '.join(tokens[:6])} ...)")
        cell, instance = tokens[0], plain(tokens[1])
        self.cells[instance] = cell
        connections = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
                end += 1
            connections[pin] = self.bits(tokens[index + 3:end])
            index = end + 1
        self.pins[instance] = connections

    # Every connection becomes a list of bit nets, most significant first.
    def bits(self, tokens):
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                result.extend(["const"] * int(token.split("'")[0]))
                index += 1
                continue
            name = plain(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                result.append(f"{name}[{tokens[index + 2]}]")
                index += 4
                continue
            width = self.widths.get(name, 1)
            result.extend([name] if width == 1 else [f"{name}[{bit}]" for bit in reversed(range(width))])
            index += 1
        return result

    def connect(self, child_ports):
        for name, direction in self.ports.items():
            for bit in self.port_bits(name):
                (self.drivers if direction == "input" else self.loads).setdefault(bit, []).append(("port", bit))
        for instance, connections in self.pins.items():
            cell = self.cells[instance]
            for pin, nets in connections.items():
                width = len(nets)
                for offset, net in enumerate(nets):
                    name = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    if cell in child_ports:
                        output = child_ports[cell].get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS
                    (self.drivers if output else self.loads).setdefault(net, []).append((instance, name))

    def port_bits(self, name):
        width = self.widths[name]
        return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]

    def net(self, instance, pin):
        connections = self.pins[instance]
        if pin in connections:
            return connections[pin][0]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match and match[1] in connections:
            nets = connections[match[1]]
            return nets[len(nets) - 1 - int(match[2])]
        raise ChainError(f"{self.path}: {instance} has no pin {pin}")


# CLOCKS
# A clock pin is followed back through the tree's buffers, inverters and clock gates to a port.
# Every chain element must see the port's rising edge, because the lockup latches assume it.
def clock_of(netlist, instance, cache):
    net = netlist.net(instance, "CLK")
    seen = []
    while net not in cache:
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise ChainError(f"{netlist.path}: clock net {net} of {instance} has {len(drivers)} drivers")
        source, pin = drivers[0]
        if source == "port":
            if pin not in CLOCK_PORTS:
                raise ChainError(f"{netlist.path}: the clock of {instance} comes from port {pin}")
            cache[net] = (pin, 0)
            break
        kind = kind_of(netlist.cells[source])
        if kind not in ("buffer", "inverter", "gate"):
            raise ChainError(f"{netlist.path}: the clock of {instance} passes {source} "
                             f"({netlist.cells[source]}), which is no buffer, inverter or clock gate")
        seen.append((net, kind == "inverter"))
        net = netlist.net(source, "CLK" if kind == "gate" else "A")
        if len(seen) > 200:
            raise ChainError(f"{netlist.path}: the clock of {instance} loops at {net}")
    port, parity = cache[net]
    for step, inverts in reversed(seen):
        parity ^= inverts
        cache[step] = (port, parity)
    port, parity = cache[netlist.net(instance, "CLK")]
    if parity:
        raise ChainError(f"{netlist.path}: {instance} takes the falling edge of {port}")
    return port


# CHAIN TRACE
# From a net, follow buffers and inverters to the one scan element or port that takes it.
def next_element(netlist, net, chain):
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, parity = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity))
                continue
            kind = kind_of(netlist.cells[instance])
            if (kind, pin) in (("flop", "SI"), ("lockup", "D")) or (kind == "block" and pin.startswith("scan_in[")):
                found.append((instance, pin, parity))
            elif kind in ("buffer", "inverter") and pin == "A":
                stack.append((netlist.net(instance, "Y"), parity ^ (kind == "inverter")))
    if not found:
        raise ChainError(f"{netlist.path}: chain {chain} is open at net {net}")
    if len(found) > 1:
        names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in found)
        raise ChainError(f"{netlist.path}: chain {chain} forks at net {net} into {names}")
    return found[0]


def trace(netlist, chain, slice_level, cache):
    elements = []
    inverted = 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        instance, pin, parity = next_element(netlist, net, chain)
        inverted ^= parity
        if instance == "port":
            if pin != f"scan_out[{chain}]":
                raise ChainError(f"{netlist.path}: chain {chain} leaves through {pin}")
            return elements, inverted
        if instance in visited:
            raise ChainError(f"{netlist.path}: chain {chain} passes {instance} twice")
        visited.add(instance)
        cell = netlist.cells[instance]
        kind = kind_of(cell)
        if kind == "block":
            if slice_level is None:
                raise ChainError(f"{netlist.path}: chain {chain} enters {instance} ({cell}) in a slice netlist")
            if pin != f"scan_in[{chain}]":
                raise ChainError(f"{netlist.path}: chain {chain} enters {instance} at {pin}")
            elements.append((instance, cell, "-"))
            inverted ^= slice_level["chains"][chain]["inverted"]
            net = netlist.net(instance, f"scan_out[{chain}]")
        else:
            elements.append((instance, cell, clock_of(netlist, instance, cache)))
            inverted ^= kind == "flop"
            net = netlist.net(instance, "QN" if kind == "flop" else "Q")


# SEGMENT RULES
# A segment is a run of flops grouped by clock, a lockup latch on the clock of the group it
# closes at every change of clock, and u_lockup_<k> at its end, then the slices at the top.
def segment(path, chain, elements, with_slices):
    groups = []
    lockups = []
    slices = []
    previous = None
    for instance, cell, clock in elements:
        kind = kind_of(cell)
        if kind == "block":
            if previous != "end":
                raise ChainError(f"{path}: chain {chain} enters {instance} without an end lockup latch")
            slices.append(instance)
            continue
        if slices:
            raise ChainError(f"{path}: chain {chain} has {instance} after the slices")
        if previous == "end":
            raise ChainError(f"{path}: chain {chain} goes on after its end latch to {instance}")
        if kind == "flop":
            if groups and previous == "flop" and groups[-1][0] != clock:
                raise ChainError(f"{path}: chain {chain} changes from {groups[-1][0]} to {clock} "
                                 f"at {instance} without a lockup latch")
            if groups and previous == "lockup" and groups[-1][0] == clock:
                raise ChainError(f"{path}: chain {chain} has a lockup latch before {instance} "
                                 "without a change of clock")
            if groups and groups[-1][0] == clock:
                groups[-1][1] += 1
            else:
                groups.append([clock, 1])
            previous = "flop"
            continue
        if previous != "flop":
            raise ChainError(f"{path}: lockup latch {instance} on chain {chain} does not follow a flop")
        if clock != groups[-1][0]:
            raise ChainError(f"{path}: lockup latch {instance} runs on {clock} after {groups[-1][0]} flops")
        lockups.append(instance)
        if instance == f"u_lockup_{chain}":
            previous = "end"
        elif re.fullmatch(rf"u_lockup_{chain}_\d+", instance):
            previous = "lockup"
        else:
            raise ChainError(f"{path}: lockup latch {instance} is not named for chain {chain}")
    if previous != "end":
        raise ChainError(f"{path}: chain {chain} has no flops or no end lockup latch u_lockup_{chain}")
    if with_slices and slices != [f"u_slice{index}" for index in range(SLICES)]:
        raise ChainError(f"{path}: chain {chain} passes {slices}, expected u_slice0 to u_slice{SLICES - 1} in order")
    return {"groups": groups, "lockups": lockups, "flops": sum(count for _, count in groups)}


# STITCHING ORDER
def read_stitching(path):
    if not os.path.isfile(path):
        raise ChainError(f"{path}: stitching report missing")
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != STITCH_HEADER:
        raise ChainError(f"{path}:1: header is not {' '.join(STITCH_HEADER)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(STITCH_HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
            raise ChainError(f"{path}:{number}: malformed line '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), fields[4]))
    return {chain: [(instance, clock) for _, instance, clock in sorted(rows)] for chain, rows in chains.items()}


# The netlist's clock of each element must be the one the stitching grouped it by.
def compare_stitching(path, chain, stitched, elements):
    traced = [(instance, clock) for instance, _, clock in elements]
    if traced == stitched[chain]:
        return
    for position, (left, right) in enumerate(zip(traced, stitched[chain]), start=1):
        if left != right:
            raise ChainError(f"{path}: chain {chain} position {position} is {left[0]} on {left[1]} in the "
                             f"netlist and {right[0]} on {right[1]} in the stitching order")
    raise ChainError(f"{path}: chain {chain} has {len(traced)} elements in the netlist "
                     f"and {len(stitched[chain])} in the stitching order")


# SPARE FLOPS
# A spare flop that a metal change left alone has its data, scan and enable inputs on tie
# cells and its output open. Every other spare flop is in use and must sit on a chain.
def idle_spare(netlist, instance):
    pins = netlist.pins[instance]
    for pin in ("D", "SI", "SE"):
        drivers = netlist.drivers.get(pins.get(pin, [""])[0], [])
        if len(drivers) != 1 or drivers[0][0] == "port" or not netlist.cells[drivers[0][0]].startswith("TIE"):
            return False
    output = pins.get("QN", [None])[0]
    return output is None or not netlist.loads.get(output)


# A spare flop whose output reaches the data input of another spare flop on its clock,
# through at most STAGE_DEPTH gates, is a first synchronizer stage. The chain must go from it
# straight to that flop, so that its output has no load beside the second stage's.
STAGE_DEPTH = 2


def later_stages(netlist, instance, cache):
    found = set()
    nets = [(netlist.pins[instance].get("QN", [None])[0], 0)]
    while nets:
        net, depth = nets.pop()
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                continue
            kind = kind_of(netlist.cells[load])
            if kind == "flop":
                if pin == "D" and load != instance and is_spare(load):
                    found.add(load)
            elif kind is None or kind in ("buffer", "inverter"):
                if depth < STAGE_DEPTH:
                    nets += [(bits[0], depth + 1) for name, bits in netlist.pins[load].items()
                             if name in OUTPUT_PINS and bits]
    clock = clock_of(netlist, instance, cache)
    return {stage for stage in found if clock_of(netlist, stage, cache) == clock}


def check_spare_stages(path, chain, elements, netlist, cache):
    for position, (instance, cell, _) in enumerate(elements):
        if not is_spare(instance) or kind_of(cell) != "flop":
            continue
        following = elements[position + 1][0] if position + 1 < len(elements) else None
        for stage in sorted(later_stages(netlist, instance, cache)):
            if stage != following:
                raise ChainError(f"{path}: chain {chain} goes from {instance} to {following}, "
                                 f"though {instance} feeds the data input of {stage}")


# LEVELS
def trace_level(netlist_path, module, slice_level=None):
    netlist = Netlist(netlist_path, module)
    child_ports = {SLICE_CELL: slice_level["netlist"].ports} if slice_level else {}
    netlist.connect(child_ports)
    for port in ("scan_in", "scan_out"):
        if netlist.widths.get(port) != CHAINS:
            raise ChainError(f"{netlist_path}: {port} has {netlist.widths.get(port, 0)} bits, expected {CHAINS}")
    cache = {}
    chains = {}
    for chain in range(CHAINS):
        elements, inverted = trace(netlist, chain, slice_level, cache)
        summary = segment(netlist_path, chain, elements, slice_level is not None)
        summary["elements"] = elements
        summary["length"] = summary["flops"]
        if slice_level:
            summary["length"] += SLICES * slice_level["chains"][chain]["flops"]
        summary["inverted"] = inverted
        summary["spares"] = [instance for instance, cell, _ in elements if is_spare(instance)]
        chains[chain] = summary
    return {"netlist": netlist, "chains": chains}


# The traced order must be the stitching order. Where a metal change joined spare flops
# to the chains, it must be the stitching order once they are taken out.
def load_level(directory, module, slice_level=None, stitch_path=None, spares_joined=False):
    netlist_path = os.path.join(directory, "final.v")
    stitch_path = stitch_path or os.path.join(directory, "scan_chains.tsv")
    level = trace_level(netlist_path, module, slice_level)
    netlist = level["netlist"]
    stitched = read_stitching(stitch_path)
    if sorted(stitched) != list(range(CHAINS)):
        raise ChainError(f"{stitch_path}: chains {sorted(stitched)}, expected 0 to {CHAINS - 1}")

    for chain, summary in level["chains"].items():
        elements = summary["elements"]
        if spares_joined:
            check_spare_stages(netlist_path, chain, elements, netlist, {})
            elements = [element for element in elements if not is_spare(element[0])]
        elif summary["spares"]:
            raise ChainError(f"{netlist_path}: chain {chain} holds the spare {summary['spares'][0]}")
        compare_stitching(stitch_path, chain, stitched, elements)

    idle = [instance for instance, cell in netlist.cells.items()
            if kind_of(cell) == "flop" and is_spare(instance) and idle_spare(netlist, instance)]
    flops = sum(1 for cell in netlist.cells.values() if kind_of(cell) == "flop") - len(idle)
    chained = sum(summary["flops"] for summary in level["chains"].values())
    if flops != chained:
        on_chains = {instance for summary in level["chains"].values() for instance, _, _ in summary["elements"]}
        unchained = sorted(instance for instance, cell in netlist.cells.items()
                           if kind_of(cell) == "flop" and instance not in on_chains and instance not in idle)
        raise ChainError(f"{netlist_path}: {flops} scan flops in use, {chained} of them on the chains"
                         + (f", {', '.join(unchained[:4])} on none" if unchained else ""))
    return level


def check_spread(level):
    lengths = [summary["length"] for summary in level["chains"].values()]
    if 100.0 * (max(lengths) - min(lengths)) / max(lengths) > MAX_SPREAD:
        raise ChainError(f"{level['netlist'].path}: chains of {min(lengths)} to {max(lengths)} flops, "
                         f"more than {MAX_SPREAD}% apart")


# DOCUMENT
def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def yes_no(value):
    return "yes" if value else "no"


def write_document(path, command, slice_level, top_level, base_level=None):
    slices = slice_level["chains"]
    tops = top_level["chains"]
    title = "Scan chains"
    lines = [title, "=" * len(title), ""]
    if base_level:
        source = ("which were traced from ``scan_in`` to ``scan_out``. The top's chains match the stitching "
                  f"order of the top it was changed from ({base_level['netlist'].digest}) once the spare flops "
                  "that the metal change joined to them are taken out.")
    else:
        source = "which were traced from ``scan_in`` to ``scan_out`` and found to match the stitching order."
    lines += [f"Generated by ``{command}`` (``scripts/chain_table.py``) from the final netlists of the "
              f"slice (SHA-256 {slice_level['netlist'].digest}) and the top ({top_level['netlist'].digest}), "
              f"{source} Do not edit.", ""]
    lines += ["Lengths count scan flops, which is also the number of shift cycles to load a chain, "
              "because a lockup latch adds no cycle. A chain marked inverted delivers at "
              "``scan_out`` the complement of the pattern shifted into ``scan_in``, because every "
              "scan flop passes data on from its inverted output.", ""]

    rows = []
    for chain in range(CHAINS):
        top = tops[chain]
        clocks = ", ".join(f"``{clock}``" for clock, _ in top["groups"])
        counts = " + ".join(str(count) for _, count in top["groups"])
        counts += f", {slices[chain]['flops']}" * SLICES
        latches = len(top["lockups"]) + SLICES * len(slices[chain]["lockups"])
        rows.append([str(chain), f"``scan_in[{chain}]`` to ``scan_out[{chain}]``",
                     f"top ({clocks}), slices 0 to {SLICES - 1}", counts,
                     str(top["length"]), str(latches), yes_no(top["inverted"])])
    lengths = [tops[chain]["length"] for chain in range(CHAINS)]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    lines += ["Unit", "----", ""]
    lines += table(["chain", "ports", "segments", "flops per segment", "length",
                    "lockup latches", "inverted"], rows, [6, 22, 22, 22, 8, 10, 10])
    lines += [f"The chains hold {sum(lengths):,} flops. Lengths run from {min(lengths)} to "
              f"{max(lengths)}, a spread of {spread:.1f}% of the longest.", ""]

    rows = []
    for chain in range(CHAINS):
        order = [f"{count} ``{clock}``, ``{latch}``"
                 for (clock, count), latch in zip(tops[chain]["groups"], tops[chain]["lockups"])]
        rows.append([str(chain), ", ".join(order)])
    lines += ["Top segments", "------------", "",
              "Each top segment is listed in shift order, flops by clock followed by the lockup "
              "latch that closes each group. The latch is clocked by the group before it.", ""]
    lines += table(["chain", "shift order"], rows, [8, 92])

    rows = []
    for chain in range(CHAINS):
        part = slices[chain]
        clocks = ", ".join(f"``{clock}``" for clock, _ in part["groups"])
        rows.append([str(chain), str(part["flops"]), clocks, f"``{part['lockups'][-1]}``",
                     yes_no(part["inverted"])])
    total = sum(slices[chain]["flops"] for chain in range(CHAINS))
    lines += ["Slice segments", "--------------", "",
              "All four slices carry the same segments, segment *k* on chain *k*, entered at the "
              f"slice's ``scan_in[k]`` and left at its ``scan_out[k]``. A slice holds {total:,} "
              "scan flops.", ""]
    lines += table(["chain", "flops", "clock", "end latch", "inverted"], rows, [10, 15, 15, 40, 20])

    if base_level:
        lines += spare_section(tops, base_level["chains"])

    with open(path, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")


def chain_names(chains):
    return f"Chain {chains[0]}" if len(chains) == 1 else f"Chains {', '.join(chains)}"


# Chains that the metal change lengthened, and the polarity of every chain against the top
# it was changed from, since a die of either kind needs patterns of its own polarity.
def spare_section(tops, bases):
    rows = []
    for chain in range(CHAINS):
        top, base = tops[chain], bases[chain]
        if not top["spares"]:
            continue
        joined = []
        for position, (instance, _, clock) in enumerate(top["elements"]):
            if instance in top["spares"]:
                joined.append(f"``{instance}`` (``{clock}``) after ``{top['elements'][position - 1][0]}``")
        rows.append([str(chain), ", ".join(joined), f"{base['length']} to {top['length']}",
                     f"{yes_no(base['inverted'])} to {yes_no(top['inverted'])}"])
    changed = [str(chain) for chain in range(CHAINS) if tops[chain]["inverted"] != bases[chain]["inverted"]]
    lines = ["Spare flops on the chains", "-------------------------", ""]
    if not rows:
        return lines + ["The metal change joined no spare flop to a chain.", ""]
    lines += ["Spare flops that the metal change put into use joined the chains below, each after the "
              "element named beside it.", ""]
    lines += table(["chain", "spare flops", "length", "inverted"], rows, [8, 62, 15, 15])
    turned = [str(chain) for chain in range(CHAINS) if tops[chain]["inverted"] != tops[chain]["length"] % 2]
    if turned:
        lines += [f"{chain_names(turned)} {'passes' if len(turned) == 1 else 'pass'} an inverter on the scan "
                  "path, so the polarity is not that of the flop count.", ""]
    if changed:
        lines += [f"{chain_names(changed)} {'delivers' if len(changed) == 1 else 'deliver'} the opposite "
                  "polarity to the top before the change, so dies of the two revisions need patterns of "
                  "their own there.", ""]
    else:
        lines += ["Every chain keeps the polarity of the top before the change.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the final netlists and write their tables.")
    parser.add_argument("--slice", default="build/mdu_slice", help="folder of the slice's final.v and scan_chains.tsv")
    parser.add_argument("--top", default="build/mdu_top", help="folder of the top's final.v and scan_chains.tsv")
    parser.add_argument("--base-top", help="folder of the top that a metal change started from, whose "
                        "scan_chains.tsv gives the stitching order")
    parser.add_argument("--output", default="doc/scan_chains.rst")
    parser.add_argument("--command", default="make chain-table", help="the command named in the document")
    parser.add_argument("--result", help="also write a one-line verdict here")
    args = parser.parse_args()

    base_level = None
    try:
        slice_level = load_level(args.slice, "mdu_slice")
        check_spread(slice_level)
        if args.base_top:
            base_level = load_level(args.base_top, "mdu_top", slice_level)
            top_level = load_level(args.top, "mdu_top", slice_level,
                                   os.path.join(args.base_top, "scan_chains.tsv"), spares_joined=True)
        else:
            top_level = load_level(args.top, "mdu_top", slice_level)
        check_spread(top_level)
    except ChainError as error:
        print(f"chain_table: {error}", file=sys.stderr)
        write_result(args.result, "-", "FAIL", str(error))
        return 1

    write_document(args.output, args.command, slice_level, top_level, base_level)
    tops = top_level["chains"]
    lengths = [summary["length"] for summary in tops.values()]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    print(f"chain_table: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, wrote {args.output}")
    note = (f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, inverted: "
            f"{' '.join(str(chain) for chain in range(CHAINS) if tops[chain]['inverted']) or 'none'}")
    for chain, summary in tops.items():
        if summary["spares"]:
            print(f"chain_table: chain {chain} holds {', '.join(summary['spares'])}, "
                  f"{summary['length']} flops, {'inverted' if summary['inverted'] else 'not inverted'}")
            note += f", chain {chain} holds {' '.join(summary['spares'])}"
    if base_level:
        changed = [str(chain) for chain in range(CHAINS)
                   if tops[chain]["inverted"] != base_level["chains"][chain]["inverted"]]
        note += f", polarity changed on {' '.join(changed) if changed else 'no chain'}"
    write_result(args.result, f"{spread:.2f}", "PASS", note)
    return 0


def write_result(path, figure, verdict, note):
    if path:
        with open(path, "w") as file:
            file.write(f"chains {figure} {MAX_SPREAD:g} {verdict} {note}\n")


if __name__ == "__main__":
    sys.exit(main())
