#!/usr/bin/env python3
"""List the cells of a finished layout that were not in its placed layout: the clock tree,
the repairs after placement and the fill."""
import re
import sys


def components(path):
    names, inside = set(), False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s", line)
            if found:
                names.add(found.group(1))
    if not names:
        sys.exit(f"{path}: no components")
    return names


placed, finished, output = sys.argv[1:4]
added = sorted(components(finished) - components(placed))
with open(output, "w") as out:
    out.write("".join(name + "\n" for name in added))
print(f"{len(added)} cells added after placement")
