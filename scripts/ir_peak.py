#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

PEAK_FACTOR = 1.25
MIN_ACTIVITY = 0.95


class CheckError(Exception):
    pass


# SIGN-OFF FIGURES
def workload(path):
    """Power and the static drop of each supply net, as the sign-off run measured them at the workload."""
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report at {path}")
    with open(path) as stream:
        report = json.load(stream)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise CheckError(f"{path} has no power_mw")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"([-\d.eE+]+) %", item["text"])
        if item["status"] == "error" or not value:
            raise CheckError(f"{path}: {item['name']} was not measured ({item['text']})")
        drops[item["name"].split("/", 1)[1]] = float(value[1])
    if not drops:
        raise CheckError(f"{path} has no static drop")
    macro_mw = report["figures"].get("macro_power_mw", 0)
    return power, drops, macro_mw


# SHIFT POWER
# The shift figure is Liberty's power on the shift activity, plus the fixed share that the
# specification gives each SRAM macro, as the sign-off power check adds it.
def shift_power(path, macro_mw):
    if not os.path.isfile(path):
        raise CheckError(f"no shift power at {path} (the scan shift simulation writes its activity)")
    figures, macros = {}, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "macro":
                macros[words[1]] = int(words[2])
            else:
                figures[words[0]] = float(words[1])
    pins = figures["pins_from_vcd"] + figures["pins_without_activity"]
    if pins == 0 or figures["pins_from_vcd"] / pins < MIN_ACTIVITY:
        raise CheckError(f"{path}: only {figures['pins_from_vcd']:.0f} of {pins:.0f} pins have shift activity")
    if figures["drivers_without_parasitics"] > 0:
        raise CheckError(f"{path}: {figures['drivers_without_parasitics']:.0f} loaded nets have no parasitics")
    unknown = [name for name, count in macros.items() if count and name not in macro_mw]
    if unknown:
        raise CheckError(f"no power is given for the macros {', '.join(unknown)}")
    fixed = sum(count * macro_mw.get(name, 0) for name, count in macros.items())
    return figures["liberty_mw"] + fixed, fixed


def macro_shares(paths):
    shares = {}
    for path in paths:
        with open(path, "rb") as stream:
            shares |= tomllib.load(stream).get("power", {}).get("macro_mw", {})
    return shares


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times the peak power, summed over the levels.")
    parser.add_argument("levels", nargs="+", help="the top and one block, whose drops add")
    parser.add_argument("--report", default="build/signoff/LEVEL/report.json")
    parser.add_argument("--shift", default="build/checks/shift_power/LEVEL.txt")
    parser.add_argument("--limits", default="signoff/LEVEL.limits.toml")
    parser.add_argument("--limit", type=float, default=3.0, help="per rail, in percent of the supply")
    parser.add_argument("--result", default="build/checks/ir_peak.txt")
    args = parser.parse_args()

    rails, estimate, verdict = {}, False, "PASS"
    try:
        macro_mw = macro_shares([args.limits.replace("LEVEL", level) for level in args.levels])
        print(f"{'level':<12} {'workload mW':>12} {'shift mW':>10} {'peak mW':>10} {'factor':>7}  drop at workload, at 1.25 x peak (%)")
        for level in args.levels:
            power, drops, report_macro_mw = workload(args.report.replace("LEVEL", level))
            shift, shift_macro_mw = shift_power(args.shift.replace("LEVEL", level), macro_mw)
            estimate |= report_macro_mw > 0 or shift_macro_mw > 0
            peak = max(power, shift)
            factor = PEAK_FACTOR * peak / power
            scaled = {net: drop * factor for net, drop in drops.items()}
            for net, drop in scaled.items():
                rails.setdefault(net, []).append(drop)
            text = ", ".join(f"{net} {drops[net]:.3f} -> {scaled[net]:.3f}" for net in sorted(drops))
            print(f"{level:<12} {power:>12.3f} {shift:>10.3f} {peak:>10.3f} {factor:>7.3f}  {text}")
        missing = [net for net, drops in rails.items() if len(drops) != len(args.levels)]
        if missing:
            raise CheckError(f"the rails {', '.join(missing)} are not measured at every level")
        totals = {net: sum(drops) for net, drops in rails.items()}
        for net in sorted(totals):
            print(f"{net}: {totals[net]:.3f} % summed over {', '.join(args.levels)} (at most {args.limit:g} %)")
        worst = max(totals, key=totals.get)
        if totals[worst] > args.limit:
            verdict = "FAIL"
        line = f"ir_peak {totals[worst]:.3f} {args.limit:g} {verdict} {worst}" + (" estimate" if estimate else "")
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(error)
        verdict = "FAIL"
        line = f"ir_peak - {args.limit:g} FAIL {error}"

    if estimate:
        print("estimate: the SRAM macros count with the fixed power that the specification gives them, not a model of their own")
    os.makedirs(os.path.dirname(args.result) or ".", exist_ok=True)
    with open(args.result, "w") as stream:
        stream.write(line + "\n")
    print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
