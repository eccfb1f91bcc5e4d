#!/usr/bin/env python3
"""Deliberate test bug: removes one spare cluster from a DEF, with its nets' pins to it, for the spare check's fault run."""
import re
import sys


def statements(lines):
    """A section's lines grouped into statements, each from its '-' line to the line that ends in ';'."""
    group = []
    for line in lines:
        if not group and not line.lstrip().startswith("- "):
            yield [line]
            continue
        group.append(line)
        if line.rstrip().endswith(";"):
            yield group
            group = []
    if group:
        yield group


def rewrite(lines, section, keep):
    """The section's statements that keep accepts, possibly changed, with the count in its head line corrected."""
    start = next((n for n, line in enumerate(lines) if line.startswith(f"{section} ")), None)
    end = next((n for n, line in enumerate(lines) if line.startswith(f"END {section}")), None)
    if start is None or end is None:
        sys.exit(f"remove_cluster: no {section} section")
    kept, dropped = [], 0
    for group in statements(lines[start + 1:end]):
        if not group[0].lstrip().startswith("- "):
            kept.extend(group)
            continue
        group = keep(group)
        if group is None:
            dropped += 1
        else:
            kept.extend(group)
    count = int(re.match(rf"{section} (\d+)", lines[start])[1])
    return lines[:start] + [f"{section} {count - dropped} ;"] + kept + lines[end:], dropped


path, cluster = sys.argv[1:3]
prefix = f"spare_{cluster}_"
lines = open(path).read().split("\n")

lines, cells = rewrite(lines, "COMPONENTS", lambda group: None if group[0].split()[1].startswith(prefix) else group)
if cells == 0:
    sys.exit(f"remove_cluster: no cell of {cluster} in {path}")

# A net keeps its other pins, and goes when none is left (the cluster's own tie-low net).
pin = re.compile(r" \( " + re.escape(prefix) + r"\S+ \S+ \)")
pins = 0


def without_pins(group):
    global pins
    text = "\n".join(group)
    split = re.search(r"\s\+\s|;\s*$", text)
    connections, rest = text[:split.start()], text[split.start():]
    connections, removed = pin.subn("", connections)
    pins += removed
    if removed and not re.search(r"\( \S+ \S+ \)", connections):
        return None
    return [line for line in (connections + rest).split("\n") if line.strip()]


lines, nets = rewrite(lines, "NETS", without_pins)
open(path, "w").write("\n".join(lines))
print(f"remove_cluster: {cells} cells of {cluster}, {pins} net pins and {nets} nets removed from {path}")
