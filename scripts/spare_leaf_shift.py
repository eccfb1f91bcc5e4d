#!/usr/bin/env python3
"""How far the spare flops' branches moved the clock arrival at each leaf's own registers.

Reads the spare stage's clock reports from before and after the clusters joined, and lists
every leaf with its largest shift at each corner; leaves past the limit are marked. With
the reports of the tap nets, it also lists the registers behind every design clock gate on
a tap net, before and after, and the flops behind each spare gate."""
import argparse
import collections
import sys


def read(path):
    arrivals = {}
    corners = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                corners = fields[3:]
                continue
            if len(fields) < 4:
                sys.exit(f"leaf shift: unreadable line in {path}: {line.strip()}")
            net, rule, sink = fields[:3]
            arrivals[(net, sink)] = [float(v) for v in fields[3:]]
    if corners is None:
        sys.exit(f"leaf shift: no header in {path}")
    return corners, arrivals


def read_gated(path):
    """Arrivals behind each gate on a tap net: {(tap, gate): {sink: [ps at each corner]}}."""
    gates = collections.defaultdict(dict)
    corners = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                corners = fields[3:]
                continue
            if len(fields) < 4:
                sys.exit(f"leaf shift: unreadable line in {path}: {line.strip()}")
            gates[(fields[0], fields[1])][fields[2]] = [float(v) for v in fields[3:]]
    if corners is None:
        sys.exit(f"leaf shift: no header in {path}")
    return corners, gates


def gate_table(before_path, after_path, corners, output):
    gate_corners, before = read_gated(before_path)
    after_corners, after = read_gated(after_path)
    if gate_corners != corners or after_corners != corners:
        sys.exit("leaf shift: the tap reports have other corners than the leaf reports")
    with open(output, "w") as out:
        out.write("# registers behind each clock gate on a tap net: mean arrival before and after the\n"
                  "# spares joined, and the largest shift of one register, ps; spare gates have no before\n")
        out.write("tap\tgate\tregisters\t" + "\t".join(f"{c}_before\t{c}_after\t{c}_shift" for c in corners) + "\n")
        largest = 0.0
        for key in sorted(set(before) | set(after)):
            old, new = before.get(key, {}), after.get(key, {})
            spare = key[1].startswith("spare_")
            if not spare and set(old) != set(new):
                sys.exit(f"leaf shift: the registers behind {key[1]} differ before and after")
            if spare and old:
                sys.exit(f"leaf shift: the spare gate {key[1]} was there before the spares")
            cells = []
            for index in range(len(corners)):
                mean_after = sum(v[index] for v in new.values()) / len(new) if new else float("nan")
                if spare:
                    cells += ["-", f"{mean_after:.1f}", "-"]
                    continue
                mean_before = sum(v[index] for v in old.values()) / len(old)
                shift = max((new[s][index] - old[s][index] for s in old), key=abs)
                largest = max(largest, abs(shift))
                cells += [f"{mean_before:.1f}", f"{mean_after:.1f}", f"{shift:+.1f}"]
            out.write(f"{key[0]}\t{key[1]}\t{len(new)}\t" + "\t".join(cells) + "\n")
    design = sum(1 for key in set(before) | set(after) if not key[1].startswith("spare_"))
    print(f"leaf shift: {design} design gates on {len({k[0] for k in before})} tap nets, "
          f"largest shift behind them {largest:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--output", required=True)
    parser.add_argument("--gated-before")
    parser.add_argument("--gated-after")
    parser.add_argument("--gated-output")
    args = parser.parse_args()

    corners, before = read(args.before)
    after_corners, after = read(args.after)
    if corners != after_corners:
        sys.exit("leaf shift: the reports have different corners")
    shifts = collections.defaultdict(lambda: [0.0] * len(corners))
    registers = collections.Counter()
    for key, times in before.items():
        if key not in after:
            sys.exit(f"leaf shift: {key[1]} on {key[0]} is missing after the spares")
        registers[key[0]] += 1
        worst = shifts[key[0]]
        for index, (old, new) in enumerate(zip(times, after[key])):
            if abs(new - old) > abs(worst[index]):
                worst[index] = new - old
    if not shifts:
        sys.exit("leaf shift: no registers in the reports")
    over = [net for net, worst in shifts.items() if max(abs(v) for v in worst) > args.limit]
    with open(args.output, "w") as out:
        out.write(f"# largest arrival shift at a leaf's own registers, ps; * past {args.limit:g} ps\n")
        out.write("leaf\tregisters\t" + "\t".join(corners) + "\tpast\n")
        for net in sorted(shifts, key=lambda n: -max(abs(v) for v in shifts[n])):
            out.write(f"{net}\t{registers[net]}\t" + "\t".join(f"{v:+.1f}" for v in shifts[net])
                      + ("\t*" if net in over else "\t") + "\n")
    largest = max(max(abs(v) for v in worst) for worst in shifts.values())
    print(f"leaf shift: {len(shifts)} leaves, largest shift {largest:.1f} ps, "
          f"{len(over)} past {args.limit:g} ps" + (f" ({' '.join(sorted(over))})" if over else ""))
    if args.gated_output:
        if not (args.gated_before and args.gated_after):
            sys.exit("leaf shift: the tap table needs both tap reports")
        gate_table(args.gated_before, args.gated_after, corners, args.gated_output)


if __name__ == "__main__":
    main()
