#!/usr/bin/env python3
"""How far the spare flops' branches moved the clock arrival at each leaf's own registers.

Reads the spare stage's clock reports from before and after the clusters joined, and lists
every leaf with its largest shift at each corner; leaves past the limit are marked."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--output", required=True)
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


if __name__ == "__main__":
    main()
