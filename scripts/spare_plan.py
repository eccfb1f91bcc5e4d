#!/usr/bin/env python3
"""Plan the spare clusters of one level: where they stand and which clock leaf each flop takes.

Reads what spares/spares.tcl exports (rows, cells, pins, keep-outs, the cluster's cells and
every clock leaf with its registers' arrivals) and writes the Tcl that builds the clusters,
with a readable report.

Places: a greedy cover of every logic cell by Manhattan balls of the plan's reach, from
places with room for a cluster outside the keep-outs. Clock domains other than the main one
get flops in the clusters that reach their cells, and clusters of their own where none does.
Leaves: a clock net of the domain with no gate above it, register clock pins as its only
loads, and its registers' mean arrival within the tolerance of the domain's mean at every
corner; of those, the one whose nearest register is nearest to the cluster.
"""
import argparse
import collections
import sys

import numpy as np

MAIN_CLOCK = "clk"


# What a spare flop's branch adds to its leaf's arrival, in ps per um of Manhattan distance
# from the leaf's nearest register: mostly the leaf driver charging the branch's wire. The
# first trial routes gave about 0.23 ps/um in the slice (43 um) and 0.16 ps/um in the top
# (110 um); the plan takes the larger.
WIRE_PS_PER_UM = 0.23
# Beyond this branch length (um) the flops take a spare clock buffer, whose output branch
# the choice of leaf weighs at BUFFER_PS_PER_UM.
BUFFER_UM = 70.0
BUFFER_PS_PER_UM = 0.15


def wire_delay(distance):
    return WIRE_PS_PER_UM * distance


# Room for a cluster: free sites within ROOM_UM and ROOM_ROWS of its place, as a multiple
# of the sites that the cluster takes.
ROOM_UM, ROOM_ROWS, ROOM_FACTOR = 4.0, 5, 1.5


def parse(path):
    data = {"rows": [], "insts": {}, "pins": [], "ports": [], "keepouts": [], "spares": {},
            "leaves": {}, "sinks": collections.defaultdict(list)}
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
                data["leaves"][f[1]] = {"root": f[2], "gated": f[3] == "1", "pure": f[4] == "1"}
            elif key == "sink":
                data["sinks"][f[1]].append((f[2], int(f[3]), int(f[4]), [float(v) for v in f[5:]]))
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
    the lattice leaves. Of the lattice's offsets, the one that needs fewest clusters wins."""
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
                    points.append((int(cx[nearest]), int(cy[nearest]), int(reached[nearest])))
            counts = targets.copy()
            for px, py, n in points:
                cover.clear(counts, px, py)
            extra, left = cover.greedy(counts, cx, cy)
            if left.sum():
                more, left = cover.greedy(left, *last_resort)
                extra += more
            if left.sum():
                continue
            total = len(points) + len(extra)
            if best is None or total < best[0]:
                best = (total, points, extra, (ox, oy))
    if best is None:
        sys.exit("spare plan: some logic cells are out of reach of any place with room")
    total, points, extra, offset = best
    print(f"spare plan: lattice of {spacing} um at offset {offset}: {len(points)} points, {len(extra)} added")
    return points + extra


def domains_of(data, clock_roots):
    """Clock domains of every cell. A register's is its own clock's, and a memory macro's the
    main clock. A combinational cell takes each domain whose registers both launch into it
    and capture from it: a fix there may need a flop of that domain. A cell on paths from or
    to ports or a hardened block alone, or that only carries a crossing, takes none."""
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
        root = clock_roots.get(net)
        if root:
            own[inst] = root
        else:
            unknown.append(inst)
    for name, kind in kinds.items():
        if kind == "macro":
            own[name] = MAIN_CLOCK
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
    for inst in set(launched) | set(captured):
        fan_in, fan_out = launched.get(inst, set()), captured.get(inst, set())
        domains[inst] |= fan_in & fan_out
    return domains, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--input", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--spacing", type=int, required=True, help="um between the lattice's points")
    parser.add_argument("--snap", type=int, required=True, help="um that a point may move to a place with room")
    parser.add_argument("--tolerance", type=float, required=True, help="ps from the domain's mean")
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
    print(f"spare plan: a cluster takes {cluster_sites} sites; {usable.mean():.0%} of the core has room")
    cx, cy = xs[usable], ys[usable]
    # A channel between hardened blocks takes a cluster only where a logic cell stands in it
    # that no other place reaches.
    channel_free = free_sites(data, lifted=("channel",))[0]
    channel_room = window_sums(channel_free, half_rows, half_cols)
    last = (channel_room[line, column] >= ROOM_FACTOR * cluster_sites) & ~usable
    last_resort = (xs[last], ys[last])
    if len(cx) == 0:
        sys.exit("spare plan: no place has room for a cluster")

    # Clock leaves and domains.
    leaves = data["leaves"]
    roots = {net: leaf["root"] for net, leaf in leaves.items() if leaf["root"]}
    corners = len(next(iter(data["sinks"].values()))[0][3]) if data["sinks"] else 0
    domain_arrivals = collections.defaultdict(list)
    for net, sinks in data["sinks"].items():
        for name, sx, sy, arrivals in sinks:
            if roots.get(net):
                domain_arrivals[roots[net]].append(arrivals)
    domain_mean = {d: np.mean(np.array(a), axis=0) for d, a in domain_arrivals.items()}
    domains, unknown = domains_of(data, roots)
    if unknown:
        sys.exit(f"spare plan: {len(unknown)} registers on clocks without a root, e.g. {unknown[:3]}")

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
    cover = Cover(width, height, args.reach)
    chosen = lattice_cover(cover, targets, cx, cy, args.spacing, args.snap, last_resort)
    clusters = [{"x": x, "y": y, "covers": n, "domains": [MAIN_CLOCK]} for x, y, n in chosen]

    # Other clock domains: flops in the clusters that reach their cells, and clusters of
    # their own where none does.
    for domain in sorted(domain_mean):
        if domain == MAIN_CLOCK:
            continue
        counts = bins([n for n in logic if domain in domains.get(n, ())])
        while counts.sum():
            px = np.array([c["x"] for c in clusters])
            py = np.array([c["y"] for c in clusters])
            scores = cover.ball_sums(counts, px, py)
            best = int(np.argmax(scores))
            if scores[best] == 0:
                extra, counts_left = cover.greedy(counts, cx, cy, limit=1)
                if not extra:
                    sys.exit(f"spare plan: {domain} cells out of reach")
                x, y, n = extra[0]
                clusters.append({"x": x, "y": y, "covers": 0, "domains": [MAIN_CLOCK]})
                continue
            if domain not in clusters[best]["domains"]:
                clusters[best]["domains"].append(domain)
            cover.clear(counts, clusters[best]["x"], clusters[best]["y"])

    clusters.sort(key=lambda c: (c["y"], c["x"]))

    # Leaves.
    # A leaf serves one cluster where another fits, since each long branch slows its leaf.
    used = set()

    def leaf_for(cluster, domain, share=True):
        """The leaf for a cluster's flops of one domain: the nearest whose estimated arrival
        at the cluster fits the tolerance, a leaf of its own where one fits; else the leaf
        with the least estimated gap, which the spare check then judges. Where even that
        leaf lies beyond BUFFER_UM, a spare clock buffer beside the leaf's nearest register
        drives the flops: a branch that long breaks the clock slew limit at the flops and
        slows the leaf's own registers."""
        px = x0 + (cluster["x"] + 0.5) * dbu
        py = y0 + (cluster["y"] + 0.5) * dbu
        best = None
        fallback = None
        for net in sorted(leaves):
            leaf = leaves[net]
            if leaf["root"] != domain or leaf["gated"] or not leaf["pure"]:
                continue
            sinks = data["sinks"][net]
            arrivals = np.array([a for _, _, _, a in sinks])
            near = min(sinks, key=lambda k: abs(k[1] - px) + abs(k[2] - py))
            distance = (abs(near[1] - px) + abs(near[2] - py)) / dbu
            own_gap = arrivals.mean(axis=0) - domain_mean[domain]
            gap = own_gap + wire_delay(distance)
            shared = share and net in used
            if np.all(np.abs(gap) <= args.tolerance):
                key = (shared, distance)
                if best is None or key < best[0]:
                    best = (key, net, gap, distance, "direct", near)
            key = (shared, float(np.abs(gap).max()))
            if fallback is None or key < fallback[0]:
                fallback = (key, net, gap, distance, "outside", near)
        if best is None:
            best = fallback
        if best is None:
            sys.exit(f"spare plan: no ungated leaf of {domain} drives registers alone")
        if best[4] != "direct" and best[3] > BUFFER_UM:
            for net in sorted(leaves):
                leaf = leaves[net]
                if leaf["root"] != domain or leaf["gated"] or not leaf["pure"]:
                    continue
                sinks = data["sinks"][net]
                arrivals = np.array([a for _, _, _, a in sinks])
                near = min(sinks, key=lambda k: abs(k[1] - px) + abs(k[2] - py))
                distance = (abs(near[1] - px) + abs(near[2] - py)) / dbu
                own_gap = arrivals.mean(axis=0) - domain_mean[domain]
                key = (share and net in used, float(own_gap.max()) + BUFFER_PS_PER_UM * distance)
                if best[4] != "buffer" or key < best[0]:
                    best = (key, net, own_gap, distance, "buffer", near)
        used.add(best[1])
        return best[1:]

    report = open(args.report, "w")
    report.write(f"# spare plan of {args.level}, written by scripts/spare_plan.py\n")
    report.write(f"# reach {args.reach} um, leaf tolerance {args.tolerance} ps, {len(logic)} logic cells\n")
    for domain, mean in sorted(domain_mean.items()):
        report.write(f"# domain {domain}: {len(domain_arrivals[domain])} registers, mean arrival "
                     + ", ".join(f"{m:.1f}" for m in mean) + " ps\n")
    report.write("# gap: the leaf's registers' mean arrival less the domain's, plus the added wire's estimate\n")
    report.write("# outside: no leaf's estimate fits the tolerance; the flops take the least gap\n"
                 "# buffer: beyond BUFFER_UM, a spare clock buffer beside the leaf drives the flops; gap is the leaf's own\n")
    report.write("cluster\tx_um\ty_um\tcovers\tdomain\tleaf\tgap_ps\tdistance_um\tclocking\n")
    tcl_lines = []
    clock_nets = set()
    misses = 0
    # The clusters farthest from a fitting leaf choose first.
    order = sorted(range(len(clusters)), key=lambda i: -max(
        (lambda b: b[2] if b[3] == "direct" else 1e9)(leaf_for(clusters[i], d, share=False))
        for d in clusters[i]["domains"]))
    used.clear()
    chosen_leaves = {}
    for i in order:
        for domain in clusters[i]["domains"]:
            chosen_leaves[(i, domain)] = leaf_for(clusters[i], domain)
    buffers = 0
    for index, cluster in enumerate(clusters, 1):
        flops = []
        rows = []
        for domain in cluster["domains"]:
            net, gap, distance, mode, near = chosen_leaves[(index - 1, domain)]
            clock_nets.add(net)
            buffers += mode != "direct"
            if mode == "buffer":
                flops.append(f"{{{domain} {net} {near[1]} {near[2]}}}")
            else:
                flops.append(f"{{{domain} {net}}}")
            rows.append((domain, net, gap, distance, mode))
        x = x0 + int((cluster["x"] + 0.5) * dbu)
        y = y0 + int((cluster["y"] + 0.5) * dbu)
        tcl_lines.append(f"spare_cluster {index} {x} {y} {{{' '.join(flops)}}}")
        for domain, net, gap, distance, mode in rows:
            report.write(f"c{index:02d}\t{x / dbu:.2f}\t{y / dbu:.2f}\t{cluster['covers']}\t{domain}\t{net}\t"
                         + "/".join(f"{g:.1f}" for g in gap) + f"\t{distance:.1f}\t{mode}\n")
    report.close()
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/spare_plan.py for {args.level}.\n")
        out.write(f"spare_plan_clocks {{{' '.join(sorted(clock_nets))}}}\n")
        out.write("\n".join(tcl_lines) + "\n")
    print(f"spare plan: {len(clusters)} clusters, {sum(len(c['domains']) for c in clusters) * 2} flops, "
          f"{len(clock_nets)} clock leaves, {buffers} clusters' flops outside the tolerance, "
          f"{sum(1 for v in chosen_leaves.values() if v[3] == 'buffer')} of them on a spare clock buffer")


if __name__ == "__main__":
    main()
