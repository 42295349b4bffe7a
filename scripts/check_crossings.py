#!/usr/bin/env python3
"""Routed-delay check of every clock crossing in a nextpnr-ecp5 report."""

import argparse
import json
import re
import sys

EVENT = re.compile(r"^(posedge|negedge) (.+)$")
DATA_PORTS = {"M", "DI", "D", "CE"}
RESET_PORTS = {"LSR"}
# DELAYF controls are not clocked by the I/O cell's capture clock, so they only
# need a glitch-free flop output
DELAY_CONTROL_PORTS = {"LOADN", "MOVE", "DIRECTION"}


def clock_of(event):
    match = EVENT.match(event or "")
    return match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--list", help="write the table of crossing nets to this file")
    parser.add_argument("--related", action="append", default=[],
                        help="SOURCE,DEST,NS: DEST's rising edge follows SOURCE's by NS (same PLL)")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_crossings: cannot read {args.report}: {error}")
        return 1

    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            print(f"check_crossings: the report has no {section} section")
            return 1

    period = {clock: 1000.0 / value["constraint"] for clock, value in report["fmax"].items()}

    # clocks of one PLL with a fixed phase: the next capturing edge bounds the path
    related = {}
    for item in args.related:
        try:
            source, target, offset = item.split(",")
            related[(source, target)] = float(offset)
        except ValueError:
            print(f"check_crossings: cannot parse --related {item}")
            return 1

    # take the flip-flop clock-to-output and setup from the design's own paths
    clk_to_q = None
    setup = None
    for path in report["critical_paths"]:
        for step in path["path"]:
            port = step["to"]["port"]
            if step["type"] == "clk-to-q" and port == "Q":
                clk_to_q = max(clk_to_q or 0.0, step["delay"])
            elif step["type"] == "setup" and port in DATA_PORTS:
                setup = max(setup or 0.0, step["delay"])
    if clk_to_q is None or setup is None:
        print("check_crossings: no flip-flop clock-to-output or setup figure in the critical paths")
        return 1

    failed = False
    rows = []
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        if source is None:
            continue
        for endpoint in net["endpoints"]:
            target = clock_of(endpoint.get("event"))
            if target is None or target == source:
                continue
            delay = max(endpoint["delay"])
            port = endpoint["port"]
            if port in RESET_PORTS:
                kind, bound = "reset", None
            elif port in DELAY_CONTROL_PORTS and net.get("port") == "Q":
                kind, bound = "delay control", None
            elif port in DATA_PORTS:
                kind = "data"
                if source not in period or target not in period:
                    print(f"check_crossings: no period for {source} or {target}")
                    return 1
                bound = min(period[source], period[target])
                if (source, target) in related:
                    bound = related[(source, target)]
                    if endpoint["event"].startswith("negedge"):
                        bound += period[target] / 2
            else:
                kind, bound = "other", None
                failed = True
            total = delay + clk_to_q + setup
            verdict = "ok"
            if bound is not None and total > bound:
                verdict = "OVER"
                failed = True
            if kind == "other":
                verdict = "UNSYNCHRONIZED"
            rows.append((source, target, net["net"], endpoint["cell"], port, total, bound, verdict))

    # a crossing worst path through logic is a crossing without a synchronizer
    # Paths into asynchronous resets go through the reset bridges' OR gates by
    # design: assertion is asynchronous and release is synchronized.
    for path in report["critical_paths"]:
        source, target = clock_of(path["from"]), clock_of(path["to"])
        if path["path"] and path["path"][-1]["to"]["port"] in RESET_PORTS:
            continue
        if source and target and source != target:
            # a global buffer (CLKI to CLKO) is a wire on the way, not logic
            logic = [step for step in path["path"] if step["type"] == "logic"
                     and (step["from"].get("port"), step["to"].get("port")) != ("CLKI", "CLKO")]
            if logic:
                print(f"check_crossings: {source} -> {target} worst path passes through logic")
                failed = True

    rows.sort()
    lines = [f"{'from':12s} {'to':12s} {'ns':>6s} {'bound':>6s} verdict  net -> endpoint.port"]
    for source, target, net, cell, port, total, bound, verdict in rows:
        bound_text = f"{bound:6.2f}" if bound is not None else "     -"
        lines.append(f"{source:12s} {target:12s} {total:6.2f} {bound_text} {verdict:8s} {net} -> {cell}.{port}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    data_rows = [row for row in rows if row[7] != "ok" or row[6] is not None]
    worst = max((row[5] / row[6] for row in rows if row[6]), default=0.0)
    print(f"check_crossings: {len(rows)} crossing endpoints, {len(data_rows)} bounded,"
          f" worst at {worst * 100:.0f} % of its bound")
    for line in lines[1:]:
        if "OVER" in line or "UNSYNCHRONIZED" in line:
            print("check_crossings: " + line)
    if not rows:
        print("check_crossings: no crossing found, which cannot be right for this design")
        failed = True
    print("check_crossings: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
