#!/usr/bin/env python3
"""One table of the sign-off runs and the project's own checks."""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--run", action="append", default=[], metavar="NAME=REPORT",
                    help="a sign-off run's report.json")
parser.add_argument("--checks", action="append", default=[], metavar="NAME=FILE",
                    help="a file of own checks, one 'target exit-code' a line")
args = parser.parse_args()

failed = False
print(f"{'run':<8} {'check':<14} result")
for entry in args.run:
    name, path = entry.split("=", 1)
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"{name:<8} {'(report)':<14} FAIL: {error}")
        failed = True
        continue
    counts = {}
    for check, body in report["checks"].items():
        status = body["status"]
        counts[status] = counts.get(status, 0) + 1
        if status not in ("pass", "n/a", "na", "not_applicable"):
            print(f"{name:<8} {check:<14} {status}")
    summary = ", ".join(f"{count} {status}" for status, count in sorted(counts.items()))
    verdict = report.get("verdict", "none")
    print(f"{name:<8} {'verdict':<14} SIGNOFF {verdict} ({summary})")
    failed |= verdict != "PASS"

for entry in args.checks:
    name, path = entry.split("=", 1)
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        print(f"{name:<8} {'(own checks)':<14} FAIL: {error}")
        failed = True
        continue
    for target, code in lines:
        result = "pass" if code == "0" else f"FAIL (exit {code})"
        print(f"{name:<8} {target:<14} {result}")
        failed |= code != "0"

print("SUMMARY " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
