#!/usr/bin/env python3
"""Combined static IR drop of the tile and the top at the worse workload."""

import argparse
import json
import re
import sys
from pathlib import Path

MARGIN = 1.25
RAILS = ("VDD", "VSS")


def rail_drops(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"combined-ir FAIL: cannot read {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if rail in RAILS and match:
            drops[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        sys.exit(f"combined-ir FAIL: {path} gives no drop for {', '.join(missing)}")
    return drops, report.get("checks", {}).get("power", {}).get("notes", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--shift-power", required=True)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile, _ = rail_drops(args.tile_report)
    top, top_notes = rail_drops(args.top_report)
    try:
        power = json.loads(Path(args.shift_power).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"combined-ir FAIL: cannot read {args.shift_power}: {error}")

    # A static drop scales with the current, so the level with the larger shift-to-function ratio sets the factor.
    ratio = max(power["tile_ratio"], power["top_ratio"])
    factor = MARGIN * max(1.0, ratio)
    estimate = power.get("estimate", False) or any("estimate" in note for note in top_notes)

    print(f"shift/function power: tile {power['tile_ratio']:.3f}, top {power['top_ratio']:.3f}, factor {factor:.3f}")
    print(f"{'rail':<6}{'tile %':>9}{'top %':>9}{'combined %':>12}{'limit %':>9}")
    result = {"factor": factor, "ratio": ratio, "limit_pct": args.limit, "estimate": estimate, "rails": {}}
    failed = []
    for rail in RAILS:
        combined = (tile[rail] + top[rail]) * factor
        result["rails"][rail] = {"tile_pct": tile[rail], "top_pct": top[rail], "combined_pct": combined}
        print(f"{rail:<6}{tile[rail]:>9.3f}{top[rail]:>9.3f}{combined:>12.3f}{args.limit:>9.2f}")
        if combined > args.limit:
            failed.append(rail)
    Path(args.out).write_text(json.dumps(result, indent=2) + "\n")

    worst = max(RAILS, key=lambda rail: result["rails"][rail]["combined_pct"])
    figure = f"{result['rails'][worst]['combined_pct']:.2f}% on {worst} (limit {args.limit}%)"
    if estimate:
        figure += ", an estimate"
    if failed:
        print(f"combined-ir FAIL: {figure}, over the limit on {', '.join(failed)}")
        return 1
    print(f"combined-ir PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
