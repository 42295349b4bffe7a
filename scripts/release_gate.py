#!/usr/bin/env python3
"""Release sign-off over the place and route seeds."""

import argparse
import sys


def read_status(path):
    try:
        with open(path) as handle:
            text = handle.read().strip()
    except OSError:
        return None, "no status file, the checks did not run"
    if not text.isdigit():
        return None, f"cannot parse status '{text}'"
    return int(text), "every check passed" if int(text) == 0 else f"checks failed with status {text}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="the committed seed")
    parser.add_argument("seeds", nargs="+", help="SEED=STATUS_FILE, the exit status of make pnr for that seed")
    args = parser.parse_args()

    # read each seed's status
    passed = {}
    for item in args.seeds:
        seed, _, path = item.partition("=")
        if not seed or not path:
            print(f"release_gate: cannot parse '{item}'")
            return 1
        status, text = read_status(path)
        passed[seed] = status == 0
        print(f"release_gate: seed {seed}: {text}")

    # the committed seed and at least one other must meet every check
    if args.committed not in passed:
        print(f"release_gate: FAIL, no status for the committed seed {args.committed}")
        return 1
    others = [seed for seed in passed if seed != args.committed and passed[seed]]
    if not passed[args.committed]:
        print(f"release_gate: FAIL, the committed seed {args.committed} fails its checks")
        return 1
    if not others:
        print("release_gate: FAIL, no seed other than the committed one meets every check")
        return 1
    print(f"release_gate: passed, seed {args.committed} and seeds {', '.join(others)} meet every check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
