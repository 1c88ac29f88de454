#!/usr/bin/env python3
"""Compare two gate netlists of one block by cell kind: count and area.

Usage: cell_change.py --before NETLIST --after NETLIST [--core-area UM2] LIBERTY...
"""

import argparse
import collections
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_report import INSTANCE, read_areas  # noqa: E402

KINDS = ("flops", "clock gates", "buffers", "inverters", "logic", "tie", "physical", "macros")


def kind_of(master, areas):
    base = master.split("_")[0]
    if master not in areas:
        return None
    if base.startswith(("DFF", "SDF", "ASYNC")):
        return "flops"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith(("BUF", "HB")):
        return "buffers"
    if base.startswith("INV"):
        return "inverters"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(("TAP", "FILL", "DECAP")):
        return "physical"
    if "ASAP7" not in master:
        return "macros"
    return "logic"


def tally(path, areas):
    counts = collections.Counter()
    area = collections.Counter()
    seen = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            kind = kind_of(match.group(1), areas)
            if kind is None:
                continue
            seen += 1
            counts[kind] += 1
            area[kind] += areas[match.group(1)]
    if seen == 0:
        sys.exit(f"FAIL cell change: no library cell in {path}")
    return counts, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--core-area", type=float)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    areas = read_areas(args.libs)
    before, before_area = tally(args.before, areas)
    after, after_area = tally(args.after, areas)
    print(f"{'kind':12s} {'before':>8s} {'after':>8s} {'change':>8s} {'area before':>12s} {'area after':>12s} {'change':>9s}")
    for kind in KINDS:
        if not before[kind] and not after[kind]:
            continue
        print(f"{kind:12s} {before[kind]:8d} {after[kind]:8d} {after[kind] - before[kind]:+8d} "
              f"{before_area[kind]:12.1f} {after_area[kind]:12.1f} {after_area[kind] - before_area[kind]:+9.1f}")
    placed = [kind for kind in KINDS if kind not in ("physical", "macros")]
    total_before = sum(before_area[kind] for kind in placed)
    total_after = sum(after_area[kind] for kind in placed)
    print(f"{'cells':12s} {sum(before[k] for k in placed):8d} {sum(after[k] for k in placed):8d} "
          f"{sum(after[k] for k in placed) - sum(before[k] for k in placed):+8d} {total_before:12.1f} {total_after:12.1f} "
          f"{total_after - total_before:+9.1f}")
    if args.core_area:
        print(f"utilization of the core by these cells: before {100 * total_before / args.core_area:.1f}%, "
              f"after {100 * total_after / args.core_area:.1f}%")


if __name__ == "__main__":
    main()
