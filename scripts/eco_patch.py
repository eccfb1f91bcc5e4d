#!/usr/bin/env python3
"""Functional ECO patch: the cells and connections that turn a routed netlist into a new
synthesized netlist, copied cone by cone.

The reference netlist (the new RTL, synthesized) is matched into the routed one from the
registers, macros and ports, which keep their names. A reference gate is matched where a
routed gate of the same function reads the same matched nets; buffers and inverter pairs
of the routed netlist are looked through. Each register, macro or output port whose input
then differs takes its fan-in cone from the reference: matched nets are reused, and every
other gate of the cone is added. Gates of the routed netlist that drive nothing any more
are removed. New registers become scan flops, each stitched into the chain of the
nearest flop of its clock domain.

Writes a Tcl change list for the layout's ECO stage, the new chain table, and a summary.
"""
import argparse
import collections
import fnmatch
import json
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "rd_out", "rdata_out", "scan_out"}
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4",
             "NOR2", "NOR3", "NOR4", "XOR2", "XNOR2", "MAJ", "MAJI"}
SCAN_PINS = {"SE", "SI"}


class PatchError(Exception):
    pass


# NETLISTS
def bits(text):
    """The nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [b.strip() for b in split_concat(text[1:-1])]
    return [text]


def split_concat(text):
    parts, word, escaped = [], "", False
    for char in text:
        if escaped:
            word += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            word += char
        elif char == ",":
            parts.append(word)
            word = ""
        else:
            word += char
    parts.append(word)
    return [p.strip() for p in parts if p.strip()]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.cells = {}          # name -> (master, {pin: net})
        self.ports = {}          # name -> direction, bus ports split into bits
        text = open(path).read()
        module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S).group(0)
        for direction, width, names in re.findall(
                r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(.*?);", module, re.M | re.S):
            for name in names.split(","):
                name = net_name(name)
                if width:
                    msb, lsb = map(int, width[1:-1].split(":"))
                    for index in range(min(msb, lsb), max(msb, lsb) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction
        body = re.sub(r"^\s*(module|input|output|inout|wire)\b.*?;", "", module, flags=re.M | re.S)
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("assign", "endmodule"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, re.S):
                nets = bits(net)
                if len(nets) == 1:
                    connections[pin] = net_name(nets[0])
                else:
                    width = len(nets)
                    for position, bit in enumerate(nets):
                        connections[f"{pin}[{width - 1 - position}]"] = net_name(bit)
            self.cells[net_name(name)] = (master, connections)
        self.assigns = re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body, re.M)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net == "":
                    continue
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def odb_name(name):
    """A name as the layout database holds it: a Verilog escaped name keeps its brackets
    escaped there."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def stem(name):
    """A register's name without the suffix that synthesis gives for its kind of flop, which
    changes when a register gains or loses a reset or an enable."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


def base(master):
    """The logic function of a cell: its name without drive and threshold voltage."""
    match = re.match(r"^([A-Z]+[A-Z0-9]*?)(x\w+)?_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


INVERTING = {"AOI": "AO", "OAI": "OA", "NAND": "AND", "NOR": "OR", "XNOR": "XOR", "MAJI": "MAJ"}


def positive(master):
    """The function without its output inversion, and whether the cell inverts."""
    kind = base(master)
    for inverted, plain in INVERTING.items():
        if kind.startswith(inverted):
            return plain + kind[len(inverted):], True
    return kind, False


def is_output(master, pin):
    return pin.split("[")[0] in OUTPUT_PINS


def sequential(master):
    b = base(master)
    return (b.startswith(("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")) or "ASAP7" not in master)


def pin_group(master, pin):
    if base(master) in SYMMETRIC or positive(master)[0] in SYMMETRIC:
        return "*"
    return re.match(r"[A-Z]+", pin).group(0) if re.match(r"[A-Z]+", pin) else pin


# ROUTED NETLIST: NETS SEEN THROUGH BUFFERS AND INVERTERS
def negate(canonical):
    if canonical in ("CONST0", "CONST1"):
        return "CONST1" if canonical == "CONST0" else "CONST0"
    return canonical[1:] if canonical.startswith("~") else "~" + canonical


class Routed(Netlist):
    """A net's canonical name is the net that it follows through buffers and inverters,
    with '~' where an odd number of inverters lies between."""

    def __init__(self, path):
        super().__init__(path)
        self._root = {}
        self.parent = {}
        self.by_stem = {}
        for name, (master, _) in self.cells.items():
            if sequential(master):
                self.by_stem.setdefault(stem(name), name)
        self.by_root = collections.defaultdict(list)
        nets = set(self.driver) | set(self.loads)
        for net in nets:
            self.by_root[self.root(net)].append(net)

    def find(self, canonical):
        """The representative of a canonical net's class of equal nets."""
        inverted = canonical.startswith("~")
        name = canonical[1:] if inverted else canonical
        while name in self.parent:
            name = self.parent[name]
        return negate(name) if inverted else name

    def union(self, first, second):
        a, b = self.find(first), self.find(second)
        if a == b:
            return False
        if a.startswith("~") != b.startswith("~"):
            if negate(a) == b:
                return False
        if a.startswith("~"):
            a, b = negate(a), negate(b)
        if b.startswith("~") or b in ("CONST0", "CONST1"):
            return False
        self.parent[b] = a
        return True

    def canonical(self, net):
        return self.find(self.root(net))

    def index_canonical(self):
        self.by_canonical = collections.defaultdict(list)
        for net in set(self.driver) | set(self.loads):
            self.by_canonical[self.canonical(net)].append(net)

    def root(self, net):
        if net in self._root:
            return self._root[net]
        current, inverted = net, False
        for _ in range(200):
            driver = self.driver.get(current)
            if driver is None:
                break
            master, pins = self.cells[driver[0]]
            kind = base(master)
            if kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                current = pins["A"]
            elif kind in ("INV", "CKINVDC"):
                current = pins["A"]
                inverted = not inverted
            elif kind in ("TIEHI", "TIELO"):
                current = "CONST1" if kind == "TIEHI" else "CONST0"
                break
            else:
                break
        canonical = negate(current) if inverted else current
        self._root[net] = canonical
        return canonical


# LAYOUT
def read_positions(path):
    """Placed cells' lower-left corners, in database units, from a DEF."""
    positions = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                positions[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if not positions:
        raise PatchError(f"no placed components in {path}")
    return positions


def read_chains(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "cell"]:
            raise PatchError(f"{path} is not a chain table")
        for line in stream:
            if line.strip():
                rows.append(line.rstrip("\n").split("\t"))
    return header, rows


# MATCHING
def match(reference, routed, log):
    mapped = {}      # reference net -> routed root net
    for name, (master, pins) in reference.cells.items():
        if base(master) in ("TIEHI", "TIELO"):
            for pin, net in pins.items():
                mapped[net] = "CONST1" if base(master) == "TIEHI" else "CONST0"
        elif sequential(master):
            twin = routed.by_stem.get(stem(name))
            if twin:
                for pin, net in pins.items():
                    if is_output(master, pin):
                        other = routed.cells[twin][1].get(pin)
                        if other:
                            mapped[net] = routed.root(other)
    for port, direction in reference.ports.items():
        if direction == "input" and port in routed.ports:
            mapped[port] = routed.root(port)

    # Gates that read the same nets with the same function are clones: their outputs are
    # one net. Repeated until no more outputs join.
    gates = [n for n, (m, _) in routed.cells.items()
             if not sequential(m) and base(m) not in ("BUF", "INV", "CKINVDC", "HB1", "HB2", "HB3", "HB4",
                                                        "TAPCELL", "TIEHI", "TIELO", "FILLER", "DECAP")]
    while True:
        index = collections.defaultdict(list)
        for name in gates:
            master, pins = routed.cells[name]
            index[signature(master, pins, routed.canonical, OUTPUT_PINS)].append(name)
        joined = 0
        for names in index.values():
            if len(names) < 2:
                continue
            first = output_value(routed, names[0])
            for other in names[1:]:
                if first is not None and routed.union(first, output_value(routed, other)):
                    joined += 1
        if not joined:
            break
        pass
    for net in list(mapped):
        if mapped[net] not in ("CONST0", "CONST1"):
            mapped[net] = routed.find(mapped[net])

    order = topological(reference)
    matched = {}
    for name in order:
        master, pins = reference.cells[name]
        inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
        if not all(n in mapped for n in inputs.values()):
            continue
        if base(master) in ("INV", "BUF"):
            value = mapped[inputs["A"]]
            mapped[pins["Y"]] = negate(value) if base(master) == "INV" else value
            matched[name] = None
            continue
        key = signature(master, inputs, lambda n: mapped[n], set())
        candidates = index.get(key)
        if not candidates:
            continue
        chosen = candidates[0]
        matched[name] = chosen
        value = output_value(routed, chosen)
        if value is None:
            continue
        if positive(master)[1]:
            value = negate(value)
        for pin, net in pins.items():
            if is_output(master, pin):
                mapped[net] = value
    log.append(f"matched {len(matched)} of {len(order)} reference gates")
    return mapped, matched


def output_value(routed, name):
    """The non-inverted function's value of a routed gate, as a canonical net."""
    master, pins = routed.cells[name]
    nets = [n for p, n in pins.items() if is_output(master, p)]
    if len(nets) != 1:
        return None
    value = routed.find(routed.root(nets[0]))
    return negate(value) if positive(master)[1] else value


def signature(master, pins, resolve, outputs):
    """A gate's function over the nets that it reads, the same for gates that the layout's
    repair may swap for each other: AND and OR gates and the AND-OR and OR-AND families
    as sums of products or products of sums, repeated inputs once, without the output's
    inversion."""
    kind = positive(master)[0]
    groups = collections.defaultdict(set)
    for pin, net in pins.items():
        if pin in outputs or pin.split("[")[0] in outputs:
            continue
        letter = re.match(r"[A-Z]+", pin)
        groups[letter.group(0) if letter else pin].add(resolve(net))
    family = re.match(r"[A-Z]+", kind).group(0)
    every = frozenset().union(*groups.values()) if groups else frozenset()
    if family == "AND":
        return ("SOP", frozenset([every]))
    if family == "OR":
        return ("SOP", frozenset(frozenset([n]) for n in every))
    if family in ("AO", "OA"):
        terms = frozenset(frozenset(g) for g in groups.values())
        if family == "AO":
            return ("SOP", terms)
        if all(len(t) == 1 for t in terms):
            return ("SOP", frozenset([frozenset().union(*terms)]))
        if len(terms) == 1:
            return ("SOP", frozenset(frozenset([n]) for n in next(iter(terms))))
        return ("POS", terms)
    if family in ("XOR", "MAJ"):
        return (family, tuple(sorted(resolve(n) for p, n in pins.items()
                                     if not (p in outputs or p.split("[")[0] in outputs))))
    return (kind,) + tuple(sorted((g, tuple(sorted(v))) for g, v in groups.items()))


def topological(netlist):
    combinational = [n for n, (m, _) in netlist.cells.items()
                     if not sequential(m) and base(m) not in ("TIEHI", "TIELO")]
    depth = {}

    def level(name):
        stack = [(name, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in depth:
                continue
            master, pins = netlist.cells[cell]
            fanin = []
            for pin, net in pins.items():
                if is_output(master, pin):
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] in netlist.cells:
                    dmaster = netlist.cells[driver[0]][0]
                    if not sequential(dmaster) and base(dmaster) not in ("TIEHI", "TIELO"):
                        fanin.append(driver[0])
            if expanded or all(f in depth for f in fanin):
                depth[cell] = 1 + max((depth.get(f, 0) for f in fanin), default=0)
            else:
                stack.append((cell, True))
                stack.extend((f, False) for f in fanin if f not in depth)

    for name in combinational:
        level(name)
    return sorted(combinational, key=lambda n: depth[n])


# ENDPOINTS
def endpoints(netlist):
    """(instance, pin) of every register, latch, clock gate and macro input, and output ports."""
    found = []
    for name, (master, pins) in netlist.cells.items():
        if not sequential(master):
            continue
        for pin, net in pins.items():
            if is_output(master, pin) or pin in SCAN_PINS or pin in ("CLK", "clk", "rclk", "wclk"):
                continue
            found.append((name, pin, net))
    for port, direction in netlist.ports.items():
        if direction == "output":
            found.append(("", port, port))
    return found


# PATCH
class Patch:
    def __init__(self, reference, routed, mapped, prefix, positions=None, flop_near=None):
        self.positions = positions or {}
        self.flop_near = flop_near or {}
        self.reference = reference
        self.routed = routed
        self.mapped = mapped
        self.prefix = prefix
        self.commands = []
        self.new_cells = {}        # reference cell -> new instance
        self.new_nets = {}         # reference net -> new routed net
        self.added = []
        self.new_flops = []
        self.clock_of = {}
        self.inverted = {}
        self.ties = {}
        self.count = 0
        self.links = collections.defaultdict(set)     # new cell -> nets it touches
        self.reconnected = []                          # (instance, pin, old net, new net)

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}{self.count}"

    def net_for(self, ref_net, near):
        """A routed net that carries the reference net, building its cone where needed."""
        if ref_net in self.mapped:
            root = self.mapped[ref_net]
            if root in ("CONST1", "CONST0"):
                return self.tie(root, near)
            # Of the routed nets that carry the value (the net itself, its buffered copies and
            # the outputs of its clones), the one driven nearest to the new load serves.
            # A port's own net serves only where no cell drives a copy of it, so that the
            # port keeps its buffer.
            carriers = [n for n in self.routed.by_canonical.get(root, []) if self.routed.driver.get(n)]
            if carriers:
                return min(carriers, key=lambda n: (self.distance(n, near), n))
            if not root.startswith("~"):
                return root
            if root in self.inverted:
                return self.inverted[root]
            name = self.fresh("g")
            net = self.fresh("n")
            self.commands.append(f"eco_add_cell {{{name}}} INVx1_ASAP7_75t_R")
            self.commands.append(f"eco_new_net {{{net}}}")
            self.commands.append(f"eco_connect {{{name}}} Y {{{net}}}")
            self.commands.append(f"eco_connect {{{name}}} A {{{root[1:]}}}")
            self.added.append((name, "INVx1_ASAP7_75t_R", near))
            self.links[name].update({net, root[1:]})
            self.inverted[root] = net
            return net
        if ref_net in self.new_nets:
            return self.new_nets[ref_net]
        driver = self.reference.driver.get(ref_net)
        if driver is None:
            raise PatchError(f"reference net {ref_net} has no driver and no match")
        cell, pin = driver
        master, pins = self.reference.cells[cell]
        if sequential(master):
            self.add_flop(cell)
        else:
            name = self.fresh("g")
            self.commands.append(f"eco_add_cell {{{name}}} {master}")
            self.added.append((name, master, near))
            self.new_cells[cell] = name
            for p, n in pins.items():
                if is_output(master, p):
                    net = self.fresh("n")
                    self.commands.append(f"eco_new_net {{{net}}}")
                    self.commands.append(f"eco_connect {{{name}}} {p} {{{net}}}")
                    self.new_nets[n] = net
            for p, n in pins.items():
                if not is_output(master, p):
                    net = self.net_for(n, near)
                    self.commands.append(f"eco_connect {{{name}}} {p} {{{net}}}")
                    self.links[name].add(net)
            for p, n in pins.items():
                if is_output(master, p):
                    self.links[name].add(self.new_nets[n])
        return self.new_nets[ref_net]

    def distance(self, net, near):
        driver = self.routed.driver.get(net)
        if driver is None or near not in self.positions or driver[0] not in self.positions:
            return 0 if driver is None else 1 << 40
        a, b = self.positions[driver[0]], self.positions[near]
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    @property
    def users(self):
        found = collections.defaultdict(list)
        for name, nets in self.links.items():
            for n in nets:
                found[n].append(name)
        return found

    def qn_net(self, flop_name):
        if flop_name in self.routed.cells:
            return self.routed.cells[flop_name][1]["QN"]
        return self.new_nets[self.reference.cells[flop_name][1]["QN"]]

    def master_of(self, name):
        for added, master, _ in self.added:
            if added == name:
                return master
        return self.routed.cells[name][0]

    def tie(self, value, near):
        name = self.fresh("tie")
        net = self.fresh("n")
        master = "TIEHIx1_ASAP7_75t_R" if value == "CONST1" else "TIELOx1_ASAP7_75t_R"
        pin = "H" if value == "CONST1" else "L"
        self.commands.append(f"eco_add_cell {{{name}}} {master}")
        self.commands.append(f"eco_new_net {{{net}}}")
        self.commands.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
        self.added.append((name, master, near))
        self.links[name].add(net)
        return net

    def add_flop(self, cell):
        master, pins = self.reference.cells[cell]
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            raise PatchError(f"new register {cell} is a {master}, which has no scan twin")
        scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        self.commands.append(f"eco_add_cell {{{odb_name(cell)}}} {scan_master}")
        self.added.append((cell, scan_master, None))
        self.new_flops.append(cell)
        net = self.fresh("n")
        self.commands.append(f"eco_new_net {{{net}}}")
        self.commands.append(f"eco_connect {{{odb_name(cell)}}} QN {{{net}}}")
        self.new_nets[pins["QN"]] = net
        self.clock_of[cell] = self.net_for_clock(pins["CLK"])
        d_net = self.net_for(pins["D"], self.flop_near.get(cell))
        self.commands.append(f"eco_connect {{{odb_name(cell)}}} D {{{d_net}}}")
        self.links[cell].update({net, d_net})

    def net_for_clock(self, ref_net):
        if ref_net in self.mapped:
            return self.mapped[ref_net]
        if ref_net in self.reference.ports:
            return ref_net
        raise PatchError(f"clock net {ref_net} has no match")


def nearest(candidates, point):
    return min(candidates, key=lambda item: (abs(item[1][0] - point[0]) + abs(item[1][1] - point[1]), item[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database's DEF")
    parser.add_argument("--chains", required=True, help="the routed database's chain table")
    parser.add_argument("--reference", required=True, help="the new RTL, synthesized")
    parser.add_argument("--endpoints", nargs="+", required=True,
                        help="INSTANCE/PIN patterns of the endpoints whose function the RTL change "
                             "touches; the others are taken as unchanged, which the equivalence "
                             "check of the result proves")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="change list for the layout's ECO stage")
    parser.add_argument("--new-chains", required=True, help="the chain table after the ECO")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    log = []
    routed = Routed(args.routed)
    reference = Netlist(args.reference)
    positions = read_positions(args.def_file)
    header, chain_rows = read_chains(args.chains)
    mapped, matched = match(reference, routed, log)
    routed.index_canonical()

    # ENDPOINTS
    changed, new_registers, touched = [], [], set()
    for ref_inst, pin, net in endpoints(reference):
        inst = routed.by_stem.get(stem(ref_inst), ref_inst) if ref_inst else ref_inst
        if inst and inst not in routed.cells:
            new_registers.append(ref_inst)
            continue
        if not any(fnmatch.fnmatchcase(f"{inst}/{pin}", p) for p in args.endpoints):
            continue
        touched.add(f"{inst}/{pin}")
        routed_net = routed.cells[inst][1].get(pin) if inst else pin
        if routed_net is None:
            raise PatchError(f"{inst}/{pin} of the reference has no pin in the routed netlist")
        if net in mapped and routed.canonical(routed_net) == mapped[net]:
            continue
        changed.append((inst, pin, net))
    unused = [p for p in args.endpoints if not any(fnmatch.fnmatchcase(t, p) for t in touched)]
    if unused:
        raise PatchError(f"endpoint patterns that match nothing: {unused}")
    reference_stems = set(stem(n) for n, (m, _) in reference.cells.items() if sequential(m))
    removed_registers = [n for n, (m, _) in routed.cells.items()
                         if base(m).startswith(("DFF", "SDF")) and stem(n) not in reference_stems]
    if removed_registers:
        raise PatchError(f"registers of the routed netlist not in the reference: {removed_registers[:5]}")
    log.append(f"{len(changed)} of {len(touched)} named endpoints differ; {len(new_registers)} new registers")

    # CONES
    # A new register is built beside the register whose name it extends, if any.
    flop_near = {}
    for cell in new_registers:
        prefix = cell.split("$")[0]
        kin = [n for n in routed.cells if n.split("$")[0] and prefix.startswith(n.split("$")[0]) and n in positions]
        if kin:
            flop_near[cell] = max(kin, key=len)
    patch = Patch(reference, routed, mapped, args.prefix, positions, flop_near)
    for cell in new_registers:
        if cell not in patch.new_flops:
            patch.add_flop(cell)
    for inst, pin, net in changed:
        new_net = patch.net_for(net, inst or None)
        old_net = routed.cells[inst][1][pin] if inst else pin
        patch.reconnected.append((inst, pin, old_net, new_net))
        if inst:
            patch.commands.append(f"eco_reconnect {{{inst}}} {{{pin}}} {{{new_net}}}")
        else:
            patch.commands.append(f"eco_reconnect_port {{{pin}}} {{{new_net}}}")

    # DEAD GATES
    loads = {net: set(items) for net, items in routed.loads.items()}
    for inst, pin, old_net, _ in patch.reconnected:
        loads.get(old_net, set()).discard((inst, pin))
    read_by_new = set()
    for command in patch.commands:
        words = command.split()
        if words[0] == "eco_connect" and words[2] not in OUTPUT_PINS:
            read_by_new.add(words[3].strip("{}"))
    removed = []
    while True:
        dead = []
        for name, (master, pins) in routed.cells.items():
            if name in removed or sequential(master) or base(master) in ("TAPCELL", "FILLER", "DECAP"):
                continue
            outputs = [n for p, n in pins.items() if is_output(master, p)]
            if outputs and all(not loads.get(n) and n not in routed.ports and n not in read_by_new
                               for n in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.append(name)
            master, pins = routed.cells[name]
            for p, n in pins.items():
                if not is_output(master, p):
                    loads.get(n, set()).discard((name, p))

    # PLACES
    # Each new cell goes to the middle of the cells on its nets, found by a few rounds of
    # averaging; the legaliser then takes it to the nearest free site.
    net_points = collections.defaultdict(list)
    for name, (master, pins) in routed.cells.items():
        if name in positions and name not in removed:
            for n in pins.values():
                net_points[n].append(positions[name])
    for name, _, _ in patch.added:
        positions.pop(name, None)
    estimate = {}
    for name, _, near in patch.added:
        if near and near in positions:
            estimate[name] = positions[near]
    big = set(n for n, pts in net_points.items() if len(pts) > 40)
    for _ in range(20):
        for name, _, _ in patch.added:
            points = []
            for n in patch.links[name]:
                if n in big:
                    continue
                points.extend(net_points.get(n, []))
                points.extend(estimate[o] for o in patch.users.get(n, []) if o != name and o in estimate)
            if points:
                estimate[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    missing = [n for n, _, _ in patch.added if n not in estimate]
    if missing:
        raise PatchError(f"no place found for {missing[:5]}")

    # SCAN
    # A new flop takes the clock net and scan enable of the nearest flop of its clock and
    # follows it in its chain.
    flops_by_clock = collections.defaultdict(list)
    for name, (master, pins) in routed.cells.items():
        if base(master) == "SDFH" and name in positions:
            flops_by_clock[routed.canonical(pins["CLK"])].append((name, positions[name]))
    rows = [list(r) for r in chain_rows]
    for flop in patch.new_flops:
        clock = routed.find(patch.clock_of[flop]) if not patch.clock_of[flop].startswith("~") else patch.clock_of[flop]
        if clock not in flops_by_clock:
            raise PatchError(f"no flop on the clock of {flop} ({clock})")
        donor = nearest(flops_by_clock[clock], estimate[flop])[0]
        dpins = routed.cells[donor][1]
        patch.commands.append(f"eco_connect {{{odb_name(flop)}}} CLK {{{dpins['CLK']}}}")
        patch.commands.append(f"eco_connect {{{odb_name(flop)}}} SE {{{dpins['SE']}}}")
        at = next(i for i, r in enumerate(rows) if r[2] == odb_name(donor))
        chain = rows[at][0]
        previous_q = patch.qn_net(flop_name=rows[at][2])
        patch.commands.append(f"eco_connect {{{odb_name(flop)}}} SI {{{previous_q}}}")
        follower = rows[at + 1] if at + 1 < len(rows) and rows[at + 1][0] == chain else None
        if follower is None:
            raise PatchError(f"the chain of {donor} ends on it")
        cell = follower[3]
        pin = "SI" if cell.startswith("SDFH") else "D" if cell.startswith("DLL") else f"scan_in[{chain}]"
        patch.commands.append(f"eco_reconnect {{{follower[2]}}} {{{pin}}} {{{patch.qn_net(flop_name=flop)}}}")
        rows.insert(at + 1, [chain, "", odb_name(flop), patch.master_of(flop), rows[at][4] if len(rows[at]) > 4 else ""])
    for chain in sorted(set(r[0] for r in rows), key=int):
        position = 0
        for r in rows:
            if r[0] == chain:
                position += 1
                r[1] = str(position)

    # OUTPUT
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the routed and the reference netlist.\n")
        for line in log:
            out.write(f"# {line}\n")
        for inst, pin, net in changed:
            out.write(f"# differs: {inst or 'port'} {pin}\n")
        for command in patch.commands:
            out.write(command + "\n")
        for name in removed:
            out.write(f"eco_remove {{{name}}}\n")
        for name, _, _ in patch.added:
            x, y = estimate[name]
            out.write(f"eco_place {{{odb_name(name)}}} {x} {y}\n")
    with open(args.new_chains, "w") as out:
        out.write("\t".join(header) + "\n")
        for r in rows:
            out.write("\t".join(r) + "\n")
    summary = {
        "matched_gates": len([m for m in matched.values() if m]),
        "changed_endpoints": len(changed),
        "new_registers": new_registers,
        "added_cells": len(patch.added),
        "removed_cells": removed,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    for line in log:
        print("eco patch:", line)
    print(f"eco patch: {len(patch.added)} cells to add, {len(removed)} to remove, "
          f"{len(patch.new_flops)} new scan flops")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco patch: {error}", file=sys.stderr)
        sys.exit(1)
