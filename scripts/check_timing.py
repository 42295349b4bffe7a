#!/usr/bin/env python3
"""Timing check of a nextpnr-ecp5 report."""

import argparse
import json
import re
import sys


def check_log(path):
    """Hold is clean when the routed timing report is present and nextpnr printed no violation count."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"check_timing: cannot read {path}: {error}")
        return False
    routed = [i for i, line in enumerate(lines) if "Routing complete" in line or "Router2 time" in line]
    if not routed:
        print(f"check_timing: {path} has no finished routing")
        return False
    report = [line for line in lines[routed[-1]:] if re.search(r"Max frequency for clock", line)]
    if not report:
        print(f"check_timing: {path} has no timing report after routing")
        return False
    holds = [line.strip() for line in lines if re.search(r"\d+ Hold/min time violations", line)]
    for line in holds:
        print(f"check_timing: hold {line}")
    if holds:
        print("check_timing: hold MISSED")
        return False
    print(f"check_timing: hold met, routed timing report present with {len(report)} clocks and no hold violation line")
    return True


def check_globals(path, nets):
    """Every named net must have been routed on a global network by nextpnr."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"check_timing: cannot read {path}: {error}")
        return False
    routed = dict(re.findall(r"routing clock net (\S+) using global (\d+)", text))
    passed = True
    for net in nets:
        if net in routed:
            print(f"check_timing: {net:40s} on global {routed[net]}")
        else:
            print(f"check_timing: {net:40s} NOT on a global network")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--clocks", required=True,
                        help="comma-separated clock nets that must be present")
    parser.add_argument("--margin", type=float, default=1.0,
                        help="required ratio of achieved to constrained frequency")
    parser.add_argument("--log", help="nextpnr log of the same run, read for hold")
    parser.add_argument("--globals", default="",
                        help="comma-separated nets that the log must show routed on a global network")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_timing: cannot read {args.report}: {error}")
        return 1

    fmax = report.get("fmax")
    if not fmax:
        print("check_timing: the report has no fmax section")
        return 1

    failed = False
    for clock in [c for c in args.clocks.split(",") if c]:
        if clock not in fmax:
            print(f"check_timing: clock {clock} is missing from the report")
            failed = True
            continue
        achieved = fmax[clock]["achieved"]
        constraint = fmax[clock]["constraint"]
        need = constraint * args.margin
        verdict = "met" if achieved >= need else "MISSED"
        failed |= achieved < need
        print(f"check_timing: {clock:40s} {achieved:8.2f} MHz against {need:8.2f} MHz {verdict}")

    for clock in sorted(set(fmax) - set(args.clocks.split(","))):
        achieved = fmax[clock]["achieved"]
        constraint = fmax[clock]["constraint"]
        failed |= achieved < constraint
        print(f"check_timing: {clock:40s} {achieved:8.2f} MHz against {constraint:8.2f} MHz"
              f" {'met' if achieved >= constraint else 'MISSED'} (not listed)")

    if args.log:
        failed |= not check_log(args.log)
    if args.globals:
        if not args.log:
            print("check_timing: --globals needs --log")
            failed = True
        else:
            failed |= not check_globals(args.log, [n for n in args.globals.split(",") if n])

    print("check_timing: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
