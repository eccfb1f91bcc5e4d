#!/usr/bin/env python3
"""Verdict of the spare-cluster check over the levels, with the listed misses.

Reads each level's result line and the failure items of its report, and the project's own
rows of signoff/pending whose key is spares:LEVEL:FLOP. A level that fails only on arrival
items of listed flops is open: the rule's third attempt lets such a miss stand at a release,
listed with its figure and cause (architecture, "Clusters among gated registers (DR-26)").
Any other failure fails, and so does a listed row under which nothing fails."""
import argparse
import re
import sys

RESULT = re.compile(r"^spares (\S+) (\S+) (PASS|FAIL) (\S+): (.*)$")
ITEM = re.compile(r"^  ([a-z_]+): (\S+?): ")
AFTER = re.compile(r"after the change: ([^;]*)")
LISTABLE = {"arrival_local", "arrival_domain"}


def pending_rows(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            key = words[0].split(":")
            if key[0] != "spares":
                continue
            if len(key) != 3 or not key[1] or not key[2]:
                raise ValueError(f"{path}:{number}: a spare row is keyed spares:LEVEL:FLOP, not {words[0]}")
            if len(words) < 2 or not words[1].strip():
                raise ValueError(f"{path}:{number}: {words[0]} gives no figure and cause")
            rows[(key[1], key[2])] = words[1].strip()
    return rows


def failures(report):
    """The failure items of a level's report: (class, flop or place)."""
    items, inside = [], False
    with open(report) as stream:
        for line in stream:
            if line.startswith("FAIL:"):
                inside = True
                continue
            if inside:
                match = ITEM.match(line)
                if not match:
                    if line.strip():
                        inside = False
                    continue
                items.append((match[1], match[2]))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--dir", required=True, help="folder with LEVEL.result and LEVEL.txt")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    problems, seen, worst, limit, listed, changes = [], [], None, "-", [], []
    try:
        rows = pending_rows(args.pending)
    except (OSError, ValueError) as error:
        rows = {}
        problems.append(str(error))
    used = set()
    for level in args.levels:
        try:
            with open(f"{args.dir}/{level}.result") as stream:
                match = RESULT.match(stream.readline().rstrip("\n"))
        except OSError:
            match = None
        if not match or not re.fullmatch(r"\d+(\.\d+)?", match[1]):
            seen.append(f"{level} FAIL without a figure")
            problems.append(f"{level}: no verdict")
            continue
        figure, limit, verdict = float(match[1]), match[2], match[3]
        worst = figure if worst is None else max(worst, figure)
        after = AFTER.search(match[5])
        if after:
            changes.append(f"{level} {after[1]}")
        if verdict == "PASS":
            seen.append(f"{level} PASS {match[1]}")
            continue
        try:
            items = failures(f"{args.dir}/{level}.txt")
        except OSError as error:
            items = []
            problems.append(f"{level}: {error}")
        if not items:
            problems.append(f"{level}: FAIL with no failure items in its report")
        unlisted = [item for item in items if item[0] not in LISTABLE or (level, item[1]) not in rows]
        used.update((level, item[1]) for item in items if item not in unlisted)
        if unlisted:
            seen.append(f"{level} FAIL {match[1]}")
            problems.append(f"{level}: {len(unlisted)} failed items not listed, first {unlisted[0][0]} {unlisted[0][1]}")
        else:
            seen.append(f"{level} OPEN {match[1]}")
            listed.extend(f"{level} {item[0]} {item[1]}" for item in items)
    for key in sorted(set(rows) - used):
        if key[0] in args.levels:
            problems.append(f"the row spares:{key[0]}:{key[1]} lists nothing that fails")
    verdict = "FAIL" if problems else ("OPEN" if listed else "PASS")
    note = f"worst reach in um over {len(args.levels)} levels ({'; '.join(seen)})"
    if listed:
        note += f"; {len(listed)} listed misses: {', '.join(listed)}"
    if changes:
        note += f"; after the change, reported only: {'; '.join(changes)}"
    if problems:
        note += f"; {'; '.join(problems)}"
    line = f"spares {f'{worst:.2f}' if worst is not None else '-'} {limit} {verdict} {note}"
    with open(args.output, "w") as stream:
        stream.write(line + "\n")
    print(line)
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
