#!/usr/bin/env python3
"""Fails on placed or routed timing misses, unconstrained paths or router violations that signoff/pending does not list."""
import argparse
import re
import sys


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 2:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            figures[parts[0]] = float(parts[1])
    for name in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps"):
        if name not in figures:
            raise SystemExit(f"{path}: no {name}")
    return figures


def read_final(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    for name in ("slow_setup_wns_ps", "fast_setup_wns_ps", "slow_hold_wns_ps", "fast_hold_wns_ps"):
        if name not in figures:
            raise SystemExit(f"{path}: no {name}")
    return {name: float(value) for name, value in figures.items() if name.endswith("_ps")}


def router_violations(path):
    with open(path) as handle:
        return sum(1 for line in handle if "violation type" in line.lower())


def unconstrained_count(path):
    count = 0
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"Warning: There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register|"
                             r"input ports? missing set_input_delay|output ports? missing set_output_delay)", text):
        count += int(match.group(1))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--timing", required=True, help="figures written by flow/report_timing.tcl")
    parser.add_argument("--final", help="routed timing figures of the flow's final report")
    parser.add_argument("--drc", help="the router's violation report")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    figures = read_figures(args.timing)
    misses = {
        "placed_setup_wns": figures["setup_wns_ps"] < 0,
        "placed_unconstrained": unconstrained_count(args.timing + ".check_setup") > 0,
    }
    final = None
    if args.final:
        final = read_final(args.final)
        misses["routed_setup_wns"] = min(final["slow_setup_wns_ps"], final["fast_setup_wns_ps"]) < 0
        misses["routed_hold_wns"] = min(final["slow_hold_wns_ps"], final["fast_hold_wns_ps"]) < 0
    violations = None
    if args.drc:
        violations = router_violations(args.drc)
        misses["router_violations"] = violations > 0

    failed = False
    for key, missed in misses.items():
        listed = key in pending
        if missed and not listed:
            print(f"FAIL {key}: not listed in {args.pending}")
            failed = True
        elif listed and not missed:
            print(f"FAIL {key}: listed in {args.pending}, but nothing fails under it")
            failed = True
        else:
            print(f"ok   {key}: {'listed miss' if missed else 'met'}")
    print(f"placed setup WNS {figures['setup_wns_ps']:.1f} ps, TNS {figures['setup_tns_ps']:.1f} ps, "
          f"hold WNS {figures['hold_wns_ps']:.1f} ps (slow corner, placement parasitics)")
    if final is not None:
        print(f"routed setup WNS {final['slow_setup_wns_ps']:.1f} ps slow, {final['fast_setup_wns_ps']:.1f} ps fast; "
              f"hold WNS {final['slow_hold_wns_ps']:.1f} ps slow, {final['fast_hold_wns_ps']:.1f} ps fast")
    if violations is not None:
        print(f"router violations {violations}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
