#!/usr/bin/env python3
"""Deliberate test bug: takes one read-data bit of a BIST wrapper out of its compare, for the own checks' fault runs."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "YN", "Q", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")
# A gate input tied to its non-controlling value no longer takes part in the gate's decision.
NON_CONTROLLING = (("AND", "1'b1"), ("NAND", "1'b1"), ("OR", "1'b0"), ("NOR", "1'b0"))

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("wrapper", help="instance path of the wrapper, such as u_check.u_address_bank")
parser.add_argument("bit", type=int)
args = parser.parse_args()

text = open(args.netlist).read()
instances = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", match[3])}
    instances.append((match[1], match[2].lstrip("\\"), pins, match.start(3), match.end(3)))

# READ DATA AND FAIL FLOP
macro = next((item for item in instances if item[1] == args.wrapper + ".u_macro"), None)
flop = next((item for item in instances if item[1].startswith(args.wrapper + ".bist_fail")), None)
if not macro or not flop:
    sys.exit(f"cut_compare: no macro or fail flop of {args.wrapper} in {args.netlist}")
bus = macro[2].get("rdata_out") or macro[2].get("rd_out")
nets = [net.strip() for net in bus.strip("{}").split(",")]
read_net = nets[len(nets) - 1 - args.bit]

# COMPARE CONE
# Walk back from the fail flop's D through combinational cells to flops and macros.
drivers = {}
for item in instances:
    for pin, net in item[2].items():
        if pin in OUTPUT_PINS:
            drivers[net] = item
cone, pending = set(), [flop[2]["D"]]
while pending:
    driver = drivers.get(pending.pop())
    if not driver or driver[1] in cone or driver[0].startswith(SEQUENTIAL):
        continue
    cone.add(driver[1])
    pending += [net for pin, net in driver[2].items() if pin not in OUTPUT_PINS]

# CUT
edits = []
for cell, name, pins, start, end in instances:
    if name not in cone:
        continue
    for pin, net in pins.items():
        if net != read_net or pin in OUTPUT_PINS:
            continue
        value = next((value for kind, value in NON_CONTROLLING if cell.startswith(kind)), None)
        if value is None:
            sys.exit(f"cut_compare: {name} ({cell}) reads bit {args.bit}, and its non-controlling value is not known")
        body = re.sub(rf"\.{pin}\({re.escape(net)}\)", f".{pin}({value})", text[start:end])
        edits.append((start, end, body))
        print(f"cut_compare: {name} ({cell}) pin {pin} tied to {value} in place of read bit {args.bit}")
if not edits:
    sys.exit(f"cut_compare: read bit {args.bit} of {args.wrapper} reaches no compare gate")
for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
open(args.netlist, "w").write(text)
