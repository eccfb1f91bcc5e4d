#!/usr/bin/env python3
"""Deliberate test bug: cuts the scan input of one flop in a netlist or a DEF, for the own checks' fault runs."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("path")
parser.add_argument("instance", help="part of the flop's instance name")
args = parser.parse_args()

text = open(args.path).read()
if args.path.endswith(".def"):
    # Drop the flop's SI from the net that reaches it, which opens the chain there. DEF escapes
    # the brackets of a flattened name.
    name = args.instance.replace("[", "\\[").replace("]", "\\]")
    pattern = re.compile(r" \( (\S*" + re.escape(name) + r"\S*) SI \)")
else:
    # Tie the flop's SI low, which keeps the netlist legal and stops the shift there.
    pattern = re.compile(r"(\S*" + re.escape(args.instance) + r"\S*\s+\([^;]*?\.SI\()[^)]*(\))", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"cut_scan: no scan input of {args.instance} in {args.path}")
if args.path.endswith(".def"):
    text = text[:match.start()] + text[match.end():]
else:
    text = text[:match.start()] + match.group(1) + "1'b0" + match.group(2) + text[match.end():]
open(args.path, "w").write(text)
print(f"cut_scan: scan input of {match.group(1)} cut in {args.path}")
