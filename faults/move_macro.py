#!/usr/bin/env python3
"""Deliberate test bug: moves one macro of a placed DEF to another place, for the floorplan check's fault run."""
import re
import sys

path, instance, x, y = sys.argv[1:5]
text = open(path).read()
pattern = re.compile(r"(- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \() \d+ \d+ \)")
text, count = pattern.subn(rf"\g<1> {x} {y} )", text)
if count != 1:
    sys.exit(f"move_macro: {count} placements of {instance} in {path}")
open(path, "w").write(text)
print(f"move_macro: {instance} moved to ({x}, {y}) in {path}")
