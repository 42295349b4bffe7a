#!/usr/bin/env python3
"""Synthesized or placed utilization against the specification's budget."""

import argparse
import json
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
LUT_BUDGET = 52100


def budget_from_sizing(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\* - Total\s*\n\s*- (\d+) of 208[^\n]*\n\s*- (\d+) of 156", text)
    if not match:
        raise ValueError(f"no Total row with block RAM and multiplier budget in {path}")
    ceiling = re.search(r"\* - Logic ceiling after packing\s*\n\s*- ([\d,]+) logic cells", text)
    if not ceiling:
        raise ValueError(f"no logic ceiling row in {path}")
    return {"DP16KD": int(match.group(1)), "MULT18X18D": int(match.group(2)),
            "LUT4": int(ceiling.group(1).replace(",", ""))}


def from_yosys(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    if "LUT4" not in counts:
        raise ValueError(f"no LUT4 count in {path}")
    # the last stat block of the file wins, and carry cells count as two LUTs
    counts["LUT4"] = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
    return counts


def from_nextpnr(path):
    with open(path) as handle:
        report = json.load(handle)
    used = report["utilization"]
    if "TRELLIS_COMB" not in used:
        raise ValueError(f"no TRELLIS_COMB utilization in {path}")
    counts = {
        "LUT4": used["TRELLIS_COMB"]["used"],
        "TRELLIS_FF": used["TRELLIS_FF"]["used"],
        "DP16KD": used["DP16KD"]["used"],
        "MULT18X18D": used["MULT18X18D"]["used"],
    }
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--yosys", help="Yosys stat output")
    parser.add_argument("--nextpnr", help="nextpnr report JSON")
    parser.add_argument("--budget", required=True, help="the sizing document")
    args = parser.parse_args()

    try:
        budget = budget_from_sizing(args.budget)
        if args.yosys:
            counts, source = from_yosys(args.yosys), "synthesis (LUT4 + 2 x CCU2C)"
        elif args.nextpnr:
            counts, source = from_nextpnr(args.nextpnr), "packing or placement (TRELLIS_COMB)"
        else:
            print("utilization: give --yosys or --nextpnr")
            return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"utilization: {error}")
        return 1

    failed = False
    print(f"utilization: {source}")
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        used = counts.get(cell, 0)
        label = "TRELLIS_COMB" if args.nextpnr and cell == "LUT4" else cell
        line = f"utilization: {label:12s} {used:7d} of {DEVICE[cell]:6d} ({100.0 * used / DEVICE[cell]:5.1f} %)"
        if cell in budget:
            # a budget above the device still leaves the device as the limit
            budget[cell] = min(budget[cell], DEVICE[cell])
            over = used > budget[cell]
            name = "ceiling" if cell == "LUT4" else "budget"
            line += f", {name} {budget[cell]}" + (" OVER" if over else "")
            failed |= over
        if cell == "LUT4":
            line += f", estimate {LUT_BUDGET}"
        print(line)
    print("utilization: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
