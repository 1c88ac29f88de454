#!/usr/bin/env python3
"""Tabulate the clock gates of a layout: sinks, enable slack and insertion delay.

Reads the files that scripts/clock_gates.tcl writes, one per grade, mode and
corner, and fails where a functional gate's enable is untimed or misses its
setup or hold check.
"""

import argparse
import statistics
import sys


def read(path):
    gates, sinks = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "gate" and len(fields) == 7:
                gates.append(fields[1:])
            elif fields[0] == "sink" and len(fields) == 7:
                sinks.append(fields[1:])
            else:
                sys.exit(f"FAIL clock gates: {path}:{number}: cannot read {line.strip()!r}")
    if not gates or not sinks:
        sys.exit(f"FAIL clock gates: {path} holds no gate or no sink")
    return gates, sinks


def figure(text):
    return None if text == "NA" else float(text)


def spread(values):
    if not values:
        return "-"
    return f"{min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f} ({max(values) - min(values):.1f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, faults = [], []
    lines.append("| run | functional gates | gated sinks | worst enable setup (ps) | worst enable hold (ps) "
                 "| gated insertion min / mean / max (skew), ps | other registers min / mean / max (skew), ps |")
    lines.append("|---|---|---|---|---|---|---|")
    for label, path in args.run:
        gates, sinks = read(path)
        functional = [gate for gate in gates if gate[1] == "functional"]
        setups, holds = [], []
        for name, kind, count, arrival, setup, hold in functional:
            if int(count) == 0:
                faults.append(f"{label}: gate {name} drives no register")
            for value, check, store in ((setup, "setup", setups), (hold, "hold", holds)):
                slack = figure(value)
                if slack is None:
                    faults.append(f"{label}: enable of {name} is untimed for {check}")
                    continue
                store.append(slack)
                if slack < 0:
                    faults.append(f"{label}: enable of {name} misses {check} by {-slack:.1f} ps")
        clocks = sorted({clock for name, gate, kind, clock, late, early in sinks if clock})
        for clock in clocks:
            gated = [float(late) for name, gate, kind, each, late, early in sinks
                     if kind == "functional" and each == clock]
            other = [float(late) for name, gate, kind, each, late, early in sinks
                     if kind != "functional" and each == clock and name.endswith("/CLK")]
            timing = f"{min(setups):.1f} | {min(holds):.1f}" if setups and holds else "- | -"
            lines.append(f"| {label} {clock} | {len(functional)} | {len(gated)} | {timing} | "
                         f"{spread(gated)} | {spread(other)} |")
        if not functional:
            faults.append(f"{label}: no functional clock gate")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL clock gates: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS clock gates: {len(args.run)} runs, every functional gate's enable timed and met")


if __name__ == "__main__":
    main()
