#!/usr/bin/env python3
"""Plan the spare clusters of one level: where they stand and which clock leaf each flop takes.

Reads what spares/spares.tcl exports (rows, cells, pins, keep-outs, the cluster's cells and
every clock leaf with its registers' arrivals) and writes the Tcl that builds the clusters,
with a readable report.

Places: a greedy cover of every logic cell by Manhattan balls of the plan's reach, from
places with room for a cluster outside the keep-outs. A cluster takes two flops of each
domain that a logic cell within the rule's reach has, and none where no such cell stands.
Leaves: a clock net of the domain with no gate above it and register clock pins as its only
loads, whose estimated arrival at the cluster fits both the local mean (the domain's
registers about the cluster) and the domain's mean at every corner; of those, the one nearest
the local mean, in steps of a few ps, and then the one whose nearest register is nearest.
Gated neighbours: where more than half of a domain's registers about a flop cluster sit
behind the design's clock gates, the cluster's flops of that domain hang behind a spare clock
gate, tapped from a net that drives a design clock gate within the rule's reach, the tap
whose estimate comes nearest the local mean. Where neither a tap nor an ungated leaf fits
both bounds, the flops take whichever misses less.
"""
import argparse
import collections
import sys

import numpy as np

# The local mean takes the domain's registers within the rule's reach of the cluster, or the
# nearest LOCAL_REGISTERS where fewer stand there.
LOCAL_REGISTERS = 8
FIT_GRID = 2
# How much more than the least miss, as a share of the tolerance, a place for cells that no
# fitting place reaches may miss by, to reach more of them.
MISS_SLACK = 0.25
# A domain's nearest cell within CLOSE_UM of the rule's reach moves the cluster by up to
# MOVE_UM.
CLOSE_UM = 1.5
MOVE_UM = 3


# A domain's registers about a cluster are mostly gated when more than this share of them
# sit behind the design's clock gates.
GATED_SHARE = 0.5
# What each earlier spare gate on a tap net adds to the next one's flops, ps at each corner,
# on top of its branch at the leaves' slope. Fitted with the gate model on the first build
# with spare gates (18 gated flops, worst residual 4.8 ps at SS and 2.2 ps at FF).
TAP_STACK = (3.0, 1.4)
# Of the fitting leaves, one within GAP_STEP ps of the local mean wins over a nearer one
# further from it: the estimate's residual is a few ps.
GAP_STEP = 2.5
# A tap's design gate stands within the rule's reach of the cluster, which spreads about its
# point: the plan asks for TAP_MARGIN_UM less.
TAP_MARGIN_UM = 3.0


# Room for a cluster: free sites within ROOM_UM and ROOM_ROWS of its place, as a multiple
# of the sites that the cluster takes.
ROOM_UM, ROOM_ROWS, ROOM_FACTOR = 4.0, 5, 1.5


def parse(path):
    data = {"rows": [], "insts": {}, "pins": [], "ports": [], "keepouts": [], "spares": {},
            "leaves": {}, "sinks": collections.defaultdict(list), "macro_clocks": [],
            "gates": [], "tap_loads": collections.defaultdict(list)}
    with open(path) as handle:
        for line in handle:
            f = line.split()
            if not f:
                continue
            key = f[0]
            if key == "dbu":
                data["dbu"] = int(f[1])
            elif key == "core":
                data["core"] = tuple(int(v) for v in f[1:5])
            elif key == "row":
                data["rows"].append((int(f[1]), int(f[2]), int(f[3]), int(f[4]), int(f[5]), int(f[6])))
            elif key == "inst":
                data["insts"][f[1]] = (f[2], f[3], tuple(int(v) for v in f[4:8]))
            elif key == "pin":
                data["pins"].append((f[1], f[2], f[3], f[4] == "1", f[5]))
            elif key == "port":
                data["ports"].append((f[1], f[2], f[3]))
            elif key == "keepout":
                data["keepouts"].append((tuple(int(v) for v in f[1:5]), f[5]))
            elif key == "spare":
                data["spares"][f[1]] = (f[2], int(f[3]), int(f[4]))
            elif key == "leaf":
                data["leaves"][f[1]] = {"root": f[2], "gated": f[3] == "1", "pure": f[4] == "1",
                                        "gate": f[5] if len(f) > 5 else "-"}
            elif key == "gate":
                data["gates"].append((f[1], int(f[2]), int(f[3]), f[4], f[5], [float(v) for v in f[6:]]))
            elif key == "tap_load":
                data["tap_loads"][f[1]].append((f[2], int(f[3]), int(f[4]), [float(v) for v in f[5:]]))
            elif key == "sink":
                data["sinks"][f[1]].append((f[2], int(f[3]), int(f[4]), [float(v) for v in f[5:]]))
            elif key == "macro_clock":
                data["macro_clocks"].append((f[1], f[2], int(f[3]), int(f[4]), [float(v) for v in f[5:]]))
            else:
                sys.exit(f"spare plan: unknown line: {line.strip()}")
    for key in ("dbu", "core"):
        if key not in data:
            sys.exit(f"spare plan: no {key} line")
    if not data["rows"] or not data["spares"]:
        sys.exit("spare plan: no rows or no spare cells in the input")
    return data


def free_sites(data, lifted=()):
    """Free sites on a global grid of rows and sites, and the grid's geometry. Keep-outs of
    the lifted kinds are left open."""
    x0, y0, x1, y1 = data["core"]
    site_w, site_h = data["rows"][0][4], data["rows"][0][5]
    columns = (x1 - x0) // site_w + 1
    lines = (y1 - y0) // site_h + 1
    free = np.zeros((lines, columns), dtype=bool)
    for x, y, count, spacing, width, height in data["rows"]:
        if width != site_w or height != site_h or spacing != site_w:
            sys.exit("spare plan: rows of more than one site")
        free[(y - y0) // site_h, (x - x0) // site_w:(x - x0) // site_w + count] = True

    def clear(box):
        a = max(0, (box[0] - x0) // site_w)
        b = min(columns, -(-(box[2] - x0) // site_w))
        c = max(0, (box[1] - y0) // site_h)
        d = min(lines, -(-(box[3] - y0) // site_h))
        if a < b and c < d:
            free[c:d, a:b] = False

    for master, kind, box in data["insts"].values():
        clear(box)
    for box, kind in data["keepouts"]:
        if kind not in lifted:
            clear(box)
    return free, site_w, site_h


def window_sums(grid, half_rows, half_cols):
    padded = np.pad(grid.astype(np.int64), ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    lines, columns = grid.shape
    r = np.arange(lines)
    c = np.arange(columns)
    r0 = np.clip(r - half_rows, 0, lines)[:, None]
    r1 = np.clip(r + half_rows + 1, 0, lines)[:, None]
    c0 = np.clip(c - half_cols, 0, columns)[None, :]
    c1 = np.clip(c + half_cols + 1, 0, columns)[None, :]
    return padded[r1, c1] - padded[r0, c1] - padded[r1, c0] + padded[r0, c0]


class Cover:
    """Counts of targets in 1 um bins, and Manhattan-ball sums by a rotated prefix sum."""

    def __init__(self, width, height, reach):
        self.width, self.height, self.reach = width, height, int(reach)
        self.size = width + height + 1

    def ball_sums(self, counts, xs, ys):
        rotated = np.zeros((self.size, self.size), dtype=np.int64)
        yy, xx = np.nonzero(counts)
        np.add.at(rotated, (xx + yy, xx - yy + self.height), counts[yy, xx])
        prefix = np.pad(rotated, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
        u = xs + ys
        v = xs - ys + self.height
        r = self.reach
        u0, u1 = np.clip(u - r, 0, self.size), np.clip(u + r + 1, 0, self.size)
        v0, v1 = np.clip(v - r, 0, self.size), np.clip(v + r + 1, 0, self.size)
        return prefix[u1, v1] - prefix[u0, v1] - prefix[u1, v0] + prefix[u0, v0]

    def clear(self, counts, x, y):
        yy, xx = np.mgrid[0:counts.shape[0], 0:counts.shape[1]]
        counts[np.abs(xx - x) + np.abs(yy - y) <= self.reach] = 0

    def greedy(self, counts, xs, ys, limit=1000):
        counts = counts.copy()
        chosen = []
        while counts.sum() > 0 and len(chosen) < limit:
            scores = self.ball_sums(counts, xs, ys)
            best = int(np.argmax(scores))
            if scores[best] == 0:
                break
            chosen.append((int(xs[best]), int(ys[best]), int(scores[best])))
            self.clear(counts, xs[best], ys[best])
        return chosen, counts


def lattice_cover(cover, targets, cx, cy, spacing, snap, last_resort):
    """A regular diamond lattice of the given spacing over the targets, each point moved to
    the nearest place with room within the snap distance; the greedy cover then reaches what
    the lattice leaves, from the last resort's tiers in turn. Of the lattice's offsets, the
    one that needs fewest clusters wins."""
    height, width = targets.shape
    step = max(1, spacing // 4)
    best = None
    reached = cover.ball_sums(targets, cx, cy)
    for ox in range(0, 2 * spacing, step):
        for oy in range(0, spacing, step):
            points = []
            for b in range(-1, height // spacing + 2):
                for a in range(-2, width // spacing + 3):
                    if (a + b) % 2:
                        continue
                    x, y = ox + a * spacing, oy + b * spacing
                    distance = np.abs(cx - x) + np.abs(cy - y)
                    nearest = int(np.argmin(distance))
                    if distance[nearest] > snap:
                        continue
                    if reached[nearest] == 0:
                        continue
                    point = (int(cx[nearest]), int(cy[nearest]), int(reached[nearest]))
                    if point not in points:
                        points.append(point)
            counts = targets.copy()
            for px, py, n in points:
                cover.clear(counts, px, py)
            extra, left = cover.greedy(counts, cx, cy)
            for tier in last_resort:
                if left.sum():
                    more, left = tier(left)
                    extra += more
            if left.sum():
                continue
            # A later tier may take a place that an earlier one took already.
            places = {(px, py) for px, py, n in points}
            extra = [e for i, e in enumerate(extra)
                     if (e[0], e[1]) not in places and (e[0], e[1]) not in {(f[0], f[1]) for f in extra[:i]}]
            total = len(points) + len(extra)
            if best is None or total < best[0]:
                best = (total, points, extra, (ox, oy))
    if best is None:
        sys.exit("spare plan: some logic cells are out of reach of any place with room")
    total, points, extra, offset = best
    print(f"spare plan: lattice of {spacing} um at offset {offset}: {len(points)} points, {len(extra)} added")
    return points + extra


class Arrivals:
    """Clock arrivals of one level in um and ps: every register of each domain, and the
    ungated leaves that a spare flop may take, with the estimate of a flop's arrival on a
    leaf. A flop adds its load and a branch from the leaf's nearest register, which the
    model takes as an offset and a slope at each corner."""

    def __init__(self, data, roots, model, reach, gate_model):
        dbu = data["dbu"]
        x0, y0 = data["core"][:2]
        self.reach = reach
        self.offset = np.array(model[0::2])
        self.slope = np.array(model[1::2])
        self.gate_offset = np.array(gate_model[0::2])
        self.gate_slope = np.array(gate_model[1::2])
        places = collections.defaultdict(list)
        times = collections.defaultdict(list)
        gated = collections.defaultdict(list)
        for net, sinks in data["sinks"].items():
            if roots.get(net):
                for name, sx, sy, arrivals in sinks:
                    places[roots[net]].append(((sx - x0) / dbu, (sy - y0) / dbu))
                    times[roots[net]].append(arrivals)
                    gated[roots[net]].append(data["leaves"][net]["gated"])
        for name, root, mx, my, arrivals in data["macro_clocks"]:
            places[root].append(((mx - x0) / dbu, (my - y0) / dbu))
            times[root].append(arrivals)
            gated[root].append(False)
        self.places = {d: np.array(p) for d, p in places.items()}
        self.times = {d: np.array(t) for d, t in times.items()}
        self.gated = {d: np.array(g, dtype=bool) for d, g in gated.items()}
        # Tap nets: a net that drives a design clock gate, with the places of its gates and the
        # places and arrivals of all its loads.
        self.taps = collections.defaultdict(dict)
        for name, gx, gy, net, root, arrivals in data["gates"]:
            if root == "-":
                continue
            tap = self.taps[root].setdefault(net, {"gates": [], "loads": None, "times": None})
            tap["gates"].append(((gx - x0) / dbu, (gy - y0) / dbu))
        for domain, taps in self.taps.items():
            for net, tap in taps.items():
                loads = data["tap_loads"].get(net)
                if not loads:
                    sys.exit(f"spare plan: tap net {net} has no loads in the input")
                tap["gates"] = np.array(tap["gates"])
                tap["loads"] = np.array([((lx - x0) / dbu, (ly - y0) / dbu) for _, lx, ly, _ in loads])
                tap["times"] = np.array([a for _, _, _, a in loads])
        self.mean = {d: t.mean(axis=0) for d, t in self.times.items()}
        self.leaves = {}
        for domain in self.places:
            nets = sorted(n for n, leaf in data["leaves"].items()
                          if leaf["root"] == domain and not leaf["gated"] and leaf["pure"])
            sinks = [data["sinks"][n] for n in nets]
            self.leaves[domain] = (
                nets,
                np.array([((sx - x0) / dbu, (sy - y0) / dbu) for group in sinks for _, sx, sy, _ in group]),
                np.cumsum([0] + [len(group) for group in sinks])[:-1],
                np.array([np.mean([a for _, _, _, a in group], axis=0) for group in sinks]))

    def local_set(self, x, y, domain):
        place = self.places[domain]
        distance = np.abs(place[:, 0] - x) + np.abs(place[:, 1] - y)
        near = distance <= self.reach
        if near.sum() < LOCAL_REGISTERS:
            return np.argsort(distance, kind="stable")[:LOCAL_REGISTERS], True
        return np.nonzero(near)[0], False

    def local_mean(self, x, y, domain):
        near, fallback = self.local_set(x, y, domain)
        return self.times[domain][near].mean(axis=0), len(near), fallback

    def gated_share(self, x, y, domain):
        near, fallback = self.local_set(x, y, domain)
        return float(self.gated[domain][near].mean()), int(self.gated[domain][near].sum()), len(near)

    def tap_estimates(self, x, y, domain):
        """Each net of the domain that drives a design clock gate within the rule's reach, less
        the margin for the cluster's spread: its
        name, the branch's length from its nearest load and the estimated arrival of a spare
        gate's flops at (x, y) at each corner."""
        nets, lengths, estimates = [], [], []
        for net, tap in sorted(self.taps.get(domain, {}).items()):
            if (np.abs(tap["gates"][:, 0] - x) + np.abs(tap["gates"][:, 1] - y)).min() > self.reach - TAP_MARGIN_UM:
                continue
            distance = np.abs(tap["loads"][:, 0] - x) + np.abs(tap["loads"][:, 1] - y)
            nearest = int(np.argmin(distance))
            nets.append(net)
            lengths.append(float(distance[nearest]))
            estimates.append(tap["times"][nearest] + self.gate_offset + self.gate_slope * distance[nearest])
        return nets, np.array(lengths), np.array(estimates).reshape(len(nets), len(self.gate_offset))

    def estimates(self, x, y, domain):
        """Each ungated leaf of the domain: its name, the branch's length and the estimated
        arrival of a flop at (x, y) at each corner."""
        nets, place, starts, means = self.leaves[domain]
        if not nets:
            return nets, np.zeros(0), np.zeros((0, len(self.offset)))
        distance = np.minimum.reduceat(np.abs(place[:, 0] - x) + np.abs(place[:, 1] - y), starts)
        return nets, distance, means + self.offset + np.outer(distance, self.slope)

    def excess(self, x, y, domain, local_tolerance, domain_tolerance):
        """The least, over the leaves and, where the registers about the place are mostly
        gated, the taps, of the larger gap to a bound as a share of it."""
        nets, distance, estimate = self.estimates(x, y, domain)
        if self.gated_share(x, y, domain)[0] > GATED_SHARE:
            taps, lengths, tap_estimate = self.tap_estimates(x, y, domain)
            nets = nets + taps
            estimate = np.vstack([estimate, tap_estimate])
        if not nets:
            return float("inf")
        local = self.local_mean(x, y, domain)[0]
        share = np.maximum(np.abs(estimate - local).max(axis=1) / local_tolerance,
                           np.abs(estimate - self.mean[domain]).max(axis=1) / domain_tolerance)
        return float(share.min())


def domains_of(data, clock_roots):
    """Clock domains of every cell. A register's is its own clock's, and a memory macro's the
    clock at its clock pin. A combinational cell that registers both launch into and capture
    from takes the domains of all those registers, so a cell on a crossing takes both sides.
    A cell whose paths end at a port or a hardened block on either side takes none."""
    kinds = {name: kind for name, (master, kind, box) in data["insts"].items()}
    driver = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    register_clock = {}
    for inst, pin, direction, is_clock, net in data["pins"]:
        if direction == "out":
            driver[net] = inst
            outputs[inst].append(net)
        else:
            inputs[inst].append((pin, is_clock, net))
            loads[net].append(inst)
            if is_clock:
                register_clock[inst] = net
    own = {}
    unknown = []
    for inst, net in register_clock.items():
        if kinds.get(inst) != "cell":
            continue
        root = clock_roots.get(net)
        if root:
            own[inst] = root
        else:
            unknown.append(inst)
    for name, root, x, y, arrivals in data["macro_clocks"]:
        own[name] = root
    for name, kind in kinds.items():
        if kind == "macro" and name not in own:
            unknown.append(name)
    clock_nets = set(clock_roots)

    def combinational(inst):
        return inst not in own and kinds.get(inst) == "cell"

    def spread(forward):
        reached = collections.defaultdict(set)
        for domain in sorted(set(own.values())):
            seen = set()
            stack = []
            for inst, d in own.items():
                if d != domain:
                    continue
                if forward:
                    stack.extend(outputs[inst])
                else:
                    stack.extend(net for pin, is_clock, net in inputs[inst] if not is_clock)
            while stack:
                net = stack.pop()
                if net in seen or net in clock_nets:
                    continue
                seen.add(net)
                nexts = loads[net] if forward else [driver.get(net)]
                for inst in nexts:
                    if inst is None or not combinational(inst) or domain in reached[inst]:
                        continue
                    reached[inst].add(domain)
                    if forward:
                        stack.extend(outputs[inst])
                    else:
                        stack.extend(n for pin, is_clock, n in inputs[inst] if not is_clock)
        return reached

    launched = spread(True)
    captured = spread(False)
    domains = collections.defaultdict(set)
    for inst, domain in own.items():
        domains[inst].add(domain)
    for inst in set(launched) & set(captured):
        domains[inst] |= launched[inst] | captured[inst]
    return domains, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--input", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--spacing", type=int, required=True, help="um between the lattice's points")
    parser.add_argument("--snap", type=int, required=True, help="um that a point may move to a place with room")
    parser.add_argument("--rule-reach", type=float, required=True,
                        help="um, Manhattan, for a cluster's class and its local registers")
    parser.add_argument("--local-tolerance", type=float, required=True, help="ps from the local mean")
    parser.add_argument("--domain-tolerance", type=float, required=True, help="ps from the domain's mean")
    parser.add_argument("--wire-model", required=True,
                        help="ps and ps/um at each corner: what a flop adds to its leaf's mean arrival")
    parser.add_argument("--gate-model", required=True,
                        help="ps and ps/um at each corner: a spare gate's flops against its tap's nearest load")
    parser.add_argument("--level", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    data = parse(args.input)
    dbu = data["dbu"]
    x0, y0, x1, y1 = data["core"]
    free, site_w, site_h = free_sites(data)

    # Room: free sites around a place, against twice the cluster's width.
    cluster_sites = sum(w for role, (m, w, h) in data["spares"].items() if role != "flop") // site_w
    cluster_sites += 4 * data["spares"]["flop"][1] // site_w
    half_rows, half_cols = ROOM_ROWS, int(ROOM_UM * dbu / site_w)
    room = window_sums(free, half_rows, half_cols)

    width = int(np.ceil((x1 - x0) / dbu)) + 1
    height = int(np.ceil((y1 - y0) / dbu)) + 1
    ys, xs = np.mgrid[0:height, 0:width]
    xs, ys = xs.ravel(), ys.ravel()
    column = np.clip(((xs + 0.5) * dbu / site_w).astype(int), 0, free.shape[1] - 1)
    line = np.clip(((ys + 0.5) * dbu / site_h).astype(int), 0, free.shape[0] - 1)
    usable = room[line, column] >= ROOM_FACTOR * cluster_sites
    # A place inside a channel's box is a channel place, whatever room lies beside it.
    in_channel = np.zeros(len(xs), dtype=bool)
    for box, kind in data["keepouts"]:
        if kind == "channel":
            in_channel |= ((xs + 0.5) * dbu >= box[0] - x0) & ((xs + 0.5) * dbu <= box[2] - x0) & \
                ((ys + 0.5) * dbu >= box[1] - y0) & ((ys + 0.5) * dbu <= box[3] - y0)
    usable &= ~in_channel
    print(f"spare plan: a cluster takes {cluster_sites} sites; {usable.mean():.0%} of the core has room")
    # A channel between hardened blocks takes a cluster only where a logic cell stands in it
    # that no other place reaches.
    channel_free = free_sites(data, lifted=("channel",))[0]
    channel_room = window_sums(channel_free, half_rows, half_cols)
    channel = (channel_room[line, column] >= ROOM_FACTOR * cluster_sites) & ~usable
    if not usable.any():
        sys.exit("spare plan: no place has room for a cluster")

    # Clock leaves and domains.
    leaves = data["leaves"]
    roots = {net: leaf["root"] for net, leaf in leaves.items() if leaf["root"]}
    domains, unknown = domains_of(data, roots)
    if unknown:
        sys.exit(f"spare plan: {len(unknown)} registers on clocks without a root, e.g. {unknown[:3]}")
    model = [float(v) for v in args.wire_model.split(",")]
    arrivals = Arrivals(data, roots, model, args.rule_reach, [float(v) for v in args.gate_model.split(",")])

    # Targets: logic cells.
    def bins(names):
        counts = np.zeros((height, width), dtype=np.int64)
        for name in names:
            box = data["insts"][name][2]
            bx = int(((box[0] + box[2]) / 2 - x0) / dbu)
            by = int(((box[1] + box[3]) / 2 - y0) / dbu)
            counts[min(by, height - 1), min(bx, width - 1)] += 1
        return counts

    logic = [n for n, (m, kind, box) in data["insts"].items() if kind == "cell"]
    targets = bins(logic)

    # Places for a cluster: a place whose class holds a domain takes flops of it, so it must
    # have a leaf whose estimate fits both tolerances there. The estimates are taken on a
    # grid of FIT_GRID um. Places without such a leaf serve only cells that no other reaches.
    within_rule = Cover(width, height, args.rule_reach)
    worst = np.zeros(len(xs))
    for domain in sorted(arrivals.places):
        cells = [n for n in logic if domain in domains.get(n, ())]
        if not cells:
            continue
        near = within_rule.ball_sums(bins(cells), xs, ys) > 0
        grid_x = np.clip((xs // FIT_GRID) * FIT_GRID + FIT_GRID // 2, 0, width - 1)
        grid_y = np.clip((ys // FIT_GRID) * FIT_GRID + FIT_GRID // 2, 0, height - 1)
        excess = {}
        for gx, gy in set(zip(grid_x[near & (usable | channel)], grid_y[near & (usable | channel)])):
            excess[(gx, gy)] = arrivals.excess(gx + 0.5, gy + 0.5, domain, args.local_tolerance, args.domain_tolerance)
        for index in np.nonzero(near & (usable | channel))[0]:
            worst[index] = max(worst[index], excess[(grid_x[index], grid_y[index])])
        print(f"spare plan: {domain}: {int((near & usable & (worst > 1.0)).sum())} places with room but no fitting leaf")
    fits = worst <= 1.0

    # Cells that no fitting place reaches within the plan's reach take, one at a time, the
    # place within that reach whose estimate misses least, or about as little and reaches
    # more cells; a channel's place only where no other reaches.
    cx, cy = xs[usable & fits], ys[usable & fits]
    cover = Cover(width, height, args.reach)

    def least_miss(left):
        left = left.copy()
        chosen = []
        while left.sum():
            ty, tx = np.unravel_index(int(np.argmax(left)), left.shape)
            near = np.abs(xs - tx) + np.abs(ys - ty) <= args.reach
            reachable = usable & near
            if not reachable.any():
                reachable = channel & near
            if not reachable.any():
                break
            index = np.nonzero(reachable)[0]
            index = index[worst[index] <= worst[index].min() + MISS_SLACK]
            score = cover.ball_sums(left, xs[index], ys[index])
            best = index[int(np.argmax(score))]
            chosen.append((int(xs[best]), int(ys[best]), int(cover.ball_sums(left, xs[best:best + 1], ys[best:best + 1])[0])))
            cover.clear(left, xs[best], ys[best])
        return chosen, left

    last_resort = [lambda left: cover.greedy(left, xs[channel & fits], ys[channel & fits]),
                   least_miss]
    chosen = lattice_cover(cover, targets, cx, cy, args.spacing, args.snap, last_resort)
    clusters = [{"x": x, "y": y, "covers": n} for x, y, n in chosen]

    # Class: the domains of the logic cells within the rule's reach of each cluster. The
    # cluster's cells spread about its point, so a point with a domain's nearest cell close
    # to that reach moves by up to MOVE_UM to a place with room where none is; a close call
    # that no move settles is reported.
    def centre_um(name):
        box = data["insts"][name][2]
        return ((box[0] + box[2]) / 2 - x0) / dbu, ((box[1] + box[3]) / 2 - y0) / dbu

    domain_cells = collections.defaultdict(list)
    for name in logic:
        for domain in domains.get(name, ()):
            domain_cells[domain].append(centre_um(name))
    domain_cells = {d: np.array(p) for d, p in domain_cells.items()}

    def nearest_cells(x, y):
        return {d: float(np.min(np.abs(p[:, 0] - x - 0.5) + np.abs(p[:, 1] - y - 0.5))) for d, p in domain_cells.items()}

    def settled(nearest):
        return all(abs(n - args.rule_reach) >= CLOSE_UM for n in nearest.values())

    moves = sorted(((dx, dy) for dx in range(-MOVE_UM, MOVE_UM + 1) for dy in range(-MOVE_UM, MOVE_UM + 1)
                    if 0 < abs(dx) + abs(dy) <= MOVE_UM), key=lambda m: (abs(m[0]) + abs(m[1]), m))
    close_calls = []
    moved = 0
    for cluster in clusters:
        nearest = nearest_cells(cluster["x"], cluster["y"])
        if not settled(nearest):
            for dx, dy in moves:
                x, y = cluster["x"] + dx, cluster["y"] + dy
                if not (0 <= x < width and 0 <= y < height) or not (usable | channel)[y * width + x]:
                    continue
                if settled(nearest_cells(x, y)):
                    cluster["x"], cluster["y"] = x, y
                    nearest = nearest_cells(x, y)
                    moved += 1
                    break
        cluster["domains"] = sorted(d for d, n in nearest.items() if n <= args.rule_reach)
        for domain, n in sorted(nearest.items()):
            if abs(n - args.rule_reach) < CLOSE_UM:
                close_calls.append((cluster, domain, n))
    print(f"spare plan: {moved} clusters moved to settle a close call at the rule's reach")

    # A flop cluster among mostly gated registers whose nearest tap gate stands just past the
    # tap's reach moves by up to MOVE_UM towards it, where its class stays the same.
    tap_moves = 0
    for cluster in clusters:
        for domain in cluster["domains"]:
            px, py = cluster["x"] + 0.5, cluster["y"] + 0.5
            if arrivals.gated_share(px, py, domain)[0] <= GATED_SHARE or arrivals.tap_estimates(px, py, domain)[0]:
                continue
            for dx, dy in moves:
                x, y = cluster["x"] + dx, cluster["y"] + dy
                if not (0 <= x < width and 0 <= y < height) or not (usable | channel)[y * width + x]:
                    continue
                nearest = nearest_cells(x, y)
                if (settled(nearest) and sorted(d for d, n in nearest.items() if n <= args.rule_reach) == cluster["domains"]
                        and arrivals.gated_share(x + 0.5, y + 0.5, domain)[0] > GATED_SHARE
                        and arrivals.tap_estimates(x + 0.5, y + 0.5, domain)[0]):
                    cluster["x"], cluster["y"] = x, y
                    tap_moves += 1
                    break
    print(f"spare plan: {tap_moves} clusters moved to reach a tap")

    clusters.sort(key=lambda c: (c["y"], c["x"]))

    domain_mean = arrivals.mean

    # Leaves.
    # A leaf or tap serves one cluster where another fits, since each branch slows its net.
    # Where one serves more, the next estimate on it carries the branches taken before it.
    used = set()
    stacked = collections.defaultdict(lambda: np.zeros(len(model) // 2))

    def leaf_for(cluster, domain, share=True):
        """The clock for a cluster's flops of one domain. On an ungated leaf: of those whose
        estimated arrival at the cluster fits both tolerances, a leaf of its own where one
        fits, nearest the local mean, then nearest; else the leaf with the least excess. Where the registers about
        the cluster are mostly gated, behind a spare gate on the fitting tap nearest the local
        mean, or the tap with the least excess; a tap that fits wins, then a leaf that fits,
        then whichever misses less. The spare check judges the result."""
        px, py = cluster["x"] + 0.5, cluster["y"] + 0.5
        local, count, eight = arrivals.local_mean(px, py, domain)
        gated_share, gated_count, set_count = arrivals.gated_share(px, py, domain)
        nets, distance, estimate = arrivals.estimates(px, py, domain)
        if not nets:
            sys.exit(f"spare plan: no ungated leaf of {domain} drives registers alone")
        if share:
            estimate = estimate + np.array([stacked[net] for net in nets])
        local_gap = estimate - local
        domain_gap = estimate - domain_mean[domain]
        excess = np.maximum(np.abs(local_gap).max(axis=1) / args.local_tolerance,
                            np.abs(domain_gap).max(axis=1) / args.domain_tolerance)
        shared = np.array([share and net in used for net in nets])
        fitting = excess <= 1.0
        if fitting.any():
            # Nearest the local mean in steps of GAP_STEP ps, then the shortest branch.
            step = np.floor(np.abs(local_gap).max(axis=1) / GAP_STEP)
            order = np.lexsort((distance, step, shared, ~fitting))
        else:
            order = np.lexsort((excess, shared))
        best = int(order[0])
        choice = {"kind": "leaf", "net": nets[best], "local_gap": local_gap[best], "domain_gap": domain_gap[best],
                  "distance": float(distance[best]), "fits": bool(fitting[best]), "excess": float(excess[best])}
        if gated_share > GATED_SHARE:
            taps, lengths, tap_estimate = arrivals.tap_estimates(px, py, domain)
            if taps:
                if share:
                    tap_estimate = tap_estimate + np.array([stacked[net] for net in taps])
                tap_shared = np.array([share and net in used for net in taps])
                tap_local = tap_estimate - local
                tap_domain = tap_estimate - domain_mean[domain]
                tap_excess = np.maximum(np.abs(tap_local).max(axis=1) / args.local_tolerance,
                                        np.abs(tap_domain).max(axis=1) / args.domain_tolerance)
                tap_fits = tap_excess <= 1.0
                if tap_fits.any():
                    pick = int(np.lexsort((lengths, np.abs(tap_local).max(axis=1), tap_shared, ~tap_fits))[0])
                else:
                    pick = int(np.lexsort((tap_excess, tap_shared))[0])
                gate = {"kind": "gate", "net": taps[pick], "local_gap": tap_local[pick],
                        "domain_gap": tap_domain[pick], "distance": float(lengths[pick]),
                        "fits": bool(tap_fits[pick]), "excess": float(tap_excess[pick])}
                if gate["fits"] or (not choice["fits"] and gate["excess"] <= choice["excess"]):
                    choice = gate
        if share:
            used.add(choice["net"])
            if choice["kind"] == "leaf":
                stacked[choice["net"]] += arrivals.offset + arrivals.slope * choice["distance"]
            else:
                stacked[choice["net"]] += np.array(TAP_STACK) + arrivals.slope * choice["distance"]
        choice.update(local=local, count=count, eight=eight, gated=(gated_count, set_count))
        return choice

    report = open(args.report, "w")
    report.write(f"# spare plan of {args.level}, written by scripts/spare_plan.py\n")
    report.write(f"# plan reach {args.reach} um, rule reach {args.rule_reach} um, leaf tolerances "
                 f"{args.local_tolerance} ps local and {args.domain_tolerance} ps domain, {len(logic)} logic cells\n")
    for domain, mean in sorted(domain_mean.items()):
        report.write(f"# domain {domain}: {len(arrivals.times[domain])} registers, mean arrival "
                     + ", ".join(f"{m:.1f}" for m in mean) + f" ps, {len(domain_cells.get(domain, []))} logic cells\n")
    for cluster, domain, nearest in close_calls:
        report.write(f"# close call: a {domain} cell {nearest:.1f} um from the point at "
                     f"({x0 / dbu + cluster['x'] + 0.5:.2f}, {y0 / dbu + cluster['y'] + 0.5:.2f})\n")
    report.write("# local: the domain's registers within the rule's reach, or the nearest eight (marked *)\n")
    report.write("# gaps: the leaf's registers' mean arrival plus the added wire's estimate, less the mean\n")
    report.write("# outside: no leaf's or tap's estimate fits both tolerances; the flops take the least excess\n")
    report.write("# gated: the local registers behind the design's clock gates; clock: an ungated leaf, or a\n"
                 "# spare gate on a tap net\n")
    report.write("cluster\tx_um\ty_um\tcovers\tclass\tdomain\tclock\tnet\tlocal_gap_ps\tdomain_gap_ps\t"
                 "local_registers\tgated\tdistance_um\tfit\n")
    tcl_lines = []
    clock_nets = set()
    tap_nets = set()
    # The clusters farthest from a fitting leaf choose first.
    order = sorted(range(len(clusters)), key=lambda i: -max(
        [(lambda b: b["distance"] if b["fits"] else 1e9)(leaf_for(clusters[i], d, share=False))
         for d in clusters[i]["domains"]] or [0.0]))
    used.clear()
    chosen_leaves = {}
    for i in order:
        for domain in clusters[i]["domains"]:
            chosen_leaves[(i, domain)] = leaf_for(clusters[i], domain)
    outside = 0
    logic_clusters = 0
    gates = 0
    for index, cluster in enumerate(clusters, 1):
        flops = []
        x = x0 + int((cluster["x"] + 0.5) * dbu)
        y = y0 + int((cluster["y"] + 0.5) * dbu)
        place = f"c{index:02d}\t{x / dbu:.2f}\t{y / dbu:.2f}\t{cluster['covers']}"
        if not cluster["domains"]:
            logic_clusters += 1
            report.write(f"{place}\tlogic\t-\t-\t-\t-\t-\t-\t-\t-\t-\n")
        for domain in cluster["domains"]:
            choice = chosen_leaves[(index - 1, domain)]
            if choice["kind"] == "gate":
                tap_nets.add(choice["net"])
                gates += 1
                flops.append(f"{{{domain} {choice['net']} gate}}")
            else:
                clock_nets.add(choice["net"])
                flops.append(f"{{{domain} {choice['net']}}}")
            outside += not choice["fits"]
            report.write(f"{place}\t{'+'.join(cluster['domains'])}\t{domain}\t{choice['kind']}\t{choice['net']}\t"
                         + "/".join(f"{g:.1f}" for g in choice["local_gap"]) + "\t"
                         + "/".join(f"{g:.1f}" for g in choice["domain_gap"])
                         + f"\t{choice['count']}{'*' if choice['eight'] else ''}\t{choice['gated'][0]}/{choice['gated'][1]}"
                         + f"\t{choice['distance']:.1f}\t{'yes' if choice['fits'] else 'outside'}\n")
        tcl_lines.append(f"spare_cluster {index} {x} {y} {{{' '.join(flops)}}}")
    report.close()
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/spare_plan.py for {args.level}.\n")
        out.write(f"spare_plan_clocks {{{' '.join(sorted(clock_nets))}}} {{{' '.join(sorted(tap_nets))}}}\n")
        out.write("\n".join(tcl_lines) + "\n")
    print(f"spare plan: {len(clusters)} clusters, {logic_clusters} of them logic clusters, "
          f"{sum(len(c['domains']) for c in clusters) * 2} flops, {len(clock_nets)} clock leaves, "
          f"{gates} spare gates on {len(tap_nets)} tap nets, "
          f"{outside} cluster domains outside the tolerances, {len(close_calls)} close calls at the rule's reach")


if __name__ == "__main__":
    main()
