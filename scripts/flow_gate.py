#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIGURES = {
    "setup wns": "flow_setup",
    "hold wns": "flow_hold",
}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--checks", default="setup,hold", help="setup, hold or both; hold means nothing before the clock tree")
    args = parser.parse_args()

    if not args.report.exists():
        print(f"FAIL {args.report}: missing")
        return 1
    text = args.report.read_text()
    listed = pending_keys(args.pending)
    failed = 0
    wanted = args.checks.split(",")
    for name, key in FIGURES.items():
        if name.split()[0] not in wanted:
            continue
        match = re.search(rf"^{name} (-?[0-9.]+) ps$", text, re.M)
        if not match:
            print(f"FAIL {name}: not in {args.report}")
            failed += 1
            continue
        slack = float(match[1])
        if slack >= 0:
            print(f"pass {name} {slack:.1f} ps")
        elif key in listed:
            print(f"open {name} {slack:.1f} ps, listed as {key} in {args.pending}")
        else:
            print(f"FAIL {name} {slack:.1f} ps, and {args.pending} has no {key} row")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
