#!/usr/bin/env python3
"""Top-level scenario results against the listed known misses."""

import argparse
import os
import re
import sys

COUNT = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_list(path):
    misses = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not fields[1] or not fields[3]:
                raise ValueError(f"cannot parse known-miss line: {line}")
            misses.append(tuple(fields))
    return misses


def failure_text(miss):
    return f"{miss[1]}: {miss[2]}" if miss[2] != "-" else miss[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", help="folder with one log per scenario")
    parser.add_argument("--list", required=True, help="tab-separated scenario, check, detail, reason")
    parser.add_argument("scenarios", nargs="+")
    args = parser.parse_args()

    try:
        misses = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"known_misses: {error}")
        return 1

    failed = False
    seen = set()
    for name in args.scenarios:
        path = os.path.join(args.runs, name + ".log")
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError:
            print(f"known_misses: {name}: no log, the scenario did not run")
            failed = True
            continue
        if not any(COUNT.match(line) for line in lines):
            print(f"known_misses: {name}: no count line, the scenario did not finish")
            failed = True
            continue
        for line in lines:
            if not line.startswith(f"{name}: FAIL "):
                continue
            check = line[len(f"{name}: FAIL "):]
            # an entry waives one failure, its check with exactly its detail
            listed = [m for m in misses if m[0] == name and m not in seen and check == failure_text(m)]
            if listed:
                seen.add(listed[0])
                print(f"known_misses: {name}: known miss: {check} ({listed[0][3]})")
            else:
                print(f"known_misses: {name}: NEW FAILURE: {check}")
                failed = True
    for miss in misses:
        if miss[0] in args.scenarios and miss not in seen:
            print(f"known_misses: {miss[0]}: listed miss '{failure_text(miss)}' did not occur; take it off the list")
            failed = True
    print(f"known_misses: {len(seen)} known misses, " + ("FAIL" if failed else "no other failure"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
