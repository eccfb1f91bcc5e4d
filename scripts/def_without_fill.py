#!/usr/bin/env python3
"""Copy a DEF without its fill cells, so that a finished layout reads as a placed one."""
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
out, kept, inside, count_at = [], 0, False, None
for line in lines:
    if line.startswith("COMPONENTS"):
        inside = True
        count_at = len(out)
        out.append(line)
        continue
    if line.startswith("END COMPONENTS"):
        inside = False
    elif inside and line.lstrip().startswith("- "):
        if re.match(r"\s*-\s+\S+\s+FILLER", line):
            continue
        kept += 1
    out.append(line)
if count_at is None:
    sys.exit(f"{source}: no COMPONENTS section")
out[count_at] = f"COMPONENTS {kept} ;"
open(target, "w").write("\n".join(out))
