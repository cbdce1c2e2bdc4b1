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


def counted(text, pattern, name, key, listed):
    match = re.search(pattern, text, re.M)
    if not match:
        print(f"FAIL {name}: not in the report")
        return 1
    count = int(match[1])
    if count == 0:
        print(f"pass {name} 0")
        return 0
    if key in listed:
        print(f"open {name} {count}, listed as {key}")
        return 0
    print(f"FAIL {name} {count}, and the pending list has no {key} row")
    return 1


# a get_* lookup that finds nothing, as the timer words it; parasitics files are read apart
UNMATCHED = re.compile(r"^\[WARNING STA-\d+\] (?!.*\.spef\b).*(not found|no valid objects)", re.M)


def final(text, logs, listed):
    failed = routed(text, listed)
    for mode in ("func", "shift"):
        failed += counted(text, rf"^unconstrained endpoints {mode} (\d+)$", f"unconstrained endpoints in {mode}",
                          f"flow_unconstrained_{mode}", listed)
    failed += counted(text, r"^macros \d+ illegal (\d+)$", "illegal macros", "flow_illegal_macros", listed)
    failed += counted(text, r"^unconnected supply pins (\d+)$", "unconnected supply pins", "flow_unconnected_supply", listed)
    failed += counted(text, r"^unrouted nets (\d+)$", "unrouted nets", "flow_unrouted_nets", listed)
    if not logs:
        print("FAIL constraints matching nothing: no stage log given")
        return failed + 1
    unmatched = []
    for log in logs:
        if not log.exists():
            print(f"FAIL constraints matching nothing: {log} missing")
            return failed + 1
        unmatched += [match[0] for match in UNMATCHED.finditer(log.read_text(errors="replace"))]
    for line in unmatched[:5]:
        print(f"  {line}")
    failed += counted(f"unmatched {len(unmatched)}", r"^unmatched (\d+)$", "constraints matching nothing",
                      "flow_unmatched_constraints", listed)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, nargs="+")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--checks", default="setup,hold",
                        help="placed: setup, hold or both; routed: every scene and the router; final: routed, and the integration lines")
    parser.add_argument("--log", type=Path, action="append", default=[], help="stage log to search for constraints matching nothing")
    args = parser.parse_args()

    for report in args.report:
        if not report.exists():
            print(f"FAIL {report}: missing")
            return 1
    text = "\n".join(report.read_text() for report in args.report)
    listed = pending_keys(args.pending)
    if args.checks == "routed":
        failed = routed(text, listed)
    elif args.checks == "final":
        failed = final(text, args.log, listed)
    else:
        failed = placed(text, args.checks.split(","), listed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
