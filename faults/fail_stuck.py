#!/usr/bin/env python3
"""Deliberate test bug: the sticky fail flop of one BIST wrapper never sets, for the own checks' fault runs."""
import re
import sys

netlist, wrapper = sys.argv[1:3]
text = open(netlist).read()
pattern = re.compile(r"(\\" + re.escape(wrapper) + r"\.bist_fail\S*\s*\((?:[^;]*?))\.D\(([^()]*)\)", re.S)
found = pattern.search(text)
if not found:
    sys.exit(f"fail_stuck: no fail flop of {wrapper} in {netlist}")
text = text[:found.start(2) - 3] + ".D(1'b0)" + text[found.end(2) + 1:]
open(netlist, "w").write(text)
print(f"fail_stuck: D of {wrapper}'s fail flop tied low in place of {found.group(2).strip()}")
