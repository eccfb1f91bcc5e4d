#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def masters_in_def(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M)
    if len(masters) != int(section[1]):
        raise ValueError(f"{path} declares {section[1]} components and lists {len(masters)}")
    return collections.Counter(masters)


def masters_in_verilog(path):
    with open(path) as stream:
        text = stream.read()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)
    return collections.Counter(master for master in masters if master not in keywords)


def read_masters(path):
    if not os.path.isfile(path):
        raise ValueError(f"no layout at {path}")
    return masters_in_verilog(path) if path.endswith(".v") else masters_in_def(path)


def count(path, blocks, seen=()):
    """Standard cells and SLVT cells, with each hardened block counted once for every copy."""
    cells, slvt, copies = 0, 0, {}
    for master, number in read_masters(path).items():
        if master in blocks:
            if master in seen:
                raise ValueError(f"{master} holds itself")
            block_cells, block_slvt, _ = count(blocks[master], blocks, seen + (master,))
            cells += number * block_cells
            slvt += number * block_slvt
            copies[master] = number
            continue
        flavour = STANDARD_CELL.search(master)
        if not flavour or master.startswith(PHYSICAL_ONLY):
            continue
        cells += number
        if flavour[1] == "SL":
            slvt += number
    return cells, slvt, copies


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the placed standard cells.")
    parser.add_argument("layout", help="final DEF (or netlist) of the top level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=PATH",
                        help="a hardened block's final DEF, counted once for every copy")
    parser.add_argument("--limit", type=float, default=28.0)
    parser.add_argument("--result", default="build/checks/slvt.txt")
    args = parser.parse_args()

    blocks = dict(item.split("=", 1) for item in args.block)
    try:
        for name, path in blocks.items():
            cells, slvt, _ = count(path, blocks)
            print(f"{name:<12} {cells:>8} cells {slvt:>8} SLVT {100 * slvt / max(cells, 1):6.2f} %")
        cells, slvt, copies = count(args.layout, blocks)
        if cells == 0:
            raise ValueError(f"{args.layout} holds no standard cell")
        share = 100 * slvt / cells
        holds = "".join(f", {number} x {name}" for name, number in copies.items())
        print(f"{'unit':<12} {cells:>8} cells {slvt:>8} SLVT {share:6.2f} %  ({os.path.basename(args.layout)}{holds})")
        verdict = "PASS" if share <= args.limit else "FAIL"
        line = f"slvt {share:.2f} {args.limit:g} {verdict}"
    except (OSError, ValueError) as error:
        print(error)
        verdict = "FAIL"
        line = f"slvt - {args.limit:g} FAIL {error}"

    os.makedirs(os.path.dirname(args.result) or ".", exist_ok=True)
    with open(args.result, "w") as stream:
        stream.write(line + "\n")
    print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
