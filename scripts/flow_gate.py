#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PLACED = {"setup wns": "flow_setup", "hold wns": "flow_hold"}
SCENE = re.compile(r"^(\w+)\s+setup wns\s+(-?[0-9.]+) ps\s+tns\s+(-?[0-9.]+) ps\s+hold wns\s+(-?[0-9.]+) ps", re.M)


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def judge(name, value, key, listed, unit="ps"):
    if value >= 0:
        print(f"pass {name} {value:g} {unit}")
        return 0
    if key in listed:
        print(f"open {name} {value:g} {unit}, listed as {key}")
        return 0
    print(f"FAIL {name} {value:g} {unit}, and the pending list has no {key} row")
    return 1


def placed(text, wanted, listed):
    failed = 0
    for name, key in PLACED.items():
        if name.split()[0] not in wanted:
            continue
        match = re.search(rf"^{name} (-?[0-9.]+) ps$", text, re.M)
        if not match:
            print(f"FAIL {name}: not in the report")
            failed += 1
            continue
        failed += judge(name, float(match[1]), key, listed)
    return failed


def routed(text, listed):
    failed = 0
    scenes = SCENE.findall(text)
    if not scenes:
        print("FAIL no scene lines in the report")
        return 1
    for scene, setup, _, hold in scenes:
        failed += judge(f"{scene} setup wns", float(setup), f"flow_setup_{scene}", listed)
        failed += judge(f"{scene} hold wns", float(hold), f"flow_hold_{scene}", listed)
    match = re.search(r"^router violations (\d+)$", text, re.M)
    if not match:
        print("FAIL router violations: not in the report")
        return failed + 1
    count = int(match[1])
    if count == 0:
        print("pass router violations 0")
    elif "flow_router_violations" in listed:
        print(f"open router violations {count}, listed as flow_router_violations")
    else:
        print(f"FAIL router violations {count}, and the pending list has no flow_router_violations row")
        failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--checks", default="setup,hold", help="placed: setup, hold or both; routed: every scene and the router")
    args = parser.parse_args()

    if not args.report.exists():
        print(f"FAIL {args.report}: missing")
        return 1
    text = args.report.read_text()
    listed = pending_keys(args.pending)
    if args.checks == "routed":
        failed = routed(text, listed)
    else:
        failed = placed(text, args.checks.split(","), listed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
