#!/usr/bin/env python3
"""Endpoints within a window of the worst setup and hold slack of a sign-off run.

Reads OUT/timing/MODE/CORNER/sta.tsv of one sign-off run and prints, for
setup and for hold, every endpoint whose slack in any mode and corner lies
within the window of the run's worst, with its worst mode and corner.
"""

import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--window-ps", type=float, default=10.0)
    args = parser.parse_args()

    tables = sorted(Path(args.run).glob("timing/*/*/sta.tsv"))
    if not tables:
        sys.exit(f"near_worst: no timing tables under {args.run}")
    worst = {}
    for table in tables:
        mode, corner = table.parts[-3], table.parts[-2]
        rows = 0
        with open(table) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if row[0] != "slack":
                    continue
                if len(row) < 7:
                    sys.exit(f"near_worst: {table}: short slack row {row}")
                side = {"max": "setup", "min": "hold"}[row[1]]
                slack = float(row[4]) * 1000.0
                key = (side, row[5].replace("\\", ""))
                rows += 1
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, mode, corner, row[2])
        if rows == 0:
            sys.exit(f"near_worst: {table}: no slack rows")

    for side in ("setup", "hold"):
        ends = sorted((value, name) for (kind, name), value in worst.items() if kind == side)
        floor = ends[0][0][0]
        near = [(value, name) for value, name in ends if value[0] <= floor + args.window_ps]
        print(f"{side}: worst {floor:.1f} ps, {len(near)} endpoints within {args.window_ps:g} ps")
        for (slack, mode, corner, check), name in near:
            print(f"  {slack:7.1f}  {mode:8s} {corner:3s} {check:9s} {name}")


if __name__ == "__main__":
    main()
