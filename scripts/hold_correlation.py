#!/usr/bin/env python3
"""Compare endpoint hold slack between an estimate and extraction, by class."""

import argparse
import csv
import statistics
import sys


def read_endpoints(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"hold_correlation: no endpoints in {path}")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(share * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate", action="append", required=True,
                        help="NAME=CSV, one for each estimate")
    parser.add_argument("--window", type=float, default=60.0,
                        help="only ends with extracted slack under this (ps)")
    args = parser.parse_args()

    extracted = read_endpoints(args.extracted)
    print(f"ends with extracted hold slack under {args.window:.0f} ps")
    print(f"{'estimate':<10} {'class':<6} {'ends':>6} {'slack p10':>10} {'p50':>7} {'p90':>7}"
          f" {'arrival p50':>12} {'required p50':>13}")
    for item in args.estimate:
        name, path = item.split("=", 1)
        estimate = read_endpoints(path)
        for kind in ("sram", "port", "scan", "other", "all"):
            slack, arrival, required = [], [], []
            for end, row in extracted.items():
                if end not in estimate or float(row["slack_ps"]) >= args.window:
                    continue
                if kind != "all" and row["class"] != kind:
                    continue
                other = estimate[end]
                slack.append(float(row["slack_ps"]) - float(other["slack_ps"]))
                arrival.append(float(row["arrival_ps"]) - float(other["arrival_ps"]))
                required.append(float(row["required_ps"]) - float(other["required_ps"]))
            if not slack:
                print(f"{name:<10} {kind:<6} {0:>6}")
                continue
            print(f"{name:<10} {kind:<6} {len(slack):>6} {percentile(slack, 0.1):>10.1f}"
                  f" {statistics.median(slack):>7.1f} {percentile(slack, 0.9):>7.1f}"
                  f" {statistics.median(arrival):>12.1f} {statistics.median(required):>13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
