#!/usr/bin/env python3
"""Manhattan distance from every logic cell to the nearest spare cell of each kind."""

import argparse
import math
import sys

import spare_layout as layout

BUCKET_UM = 5.0


class Nearest:
    """Nearest of a fixed set of points in Manhattan distance, through square buckets."""

    def __init__(self, points):
        self.buckets = {}
        for x, y in points:
            self.buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append((x, y))

    def distance(self, x, y):
        column, line = int(x // BUCKET_UM), int(y // BUCKET_UM)
        best = math.inf
        ring = 0
        # a point in ring r lies at least r - 1 buckets away
        while (ring - 1) * BUCKET_UM <= best:
            for i in range(-ring, ring + 1):
                for j in (-ring, ring) if abs(i) != ring else range(-ring, ring + 1):
                    for px, py in self.buckets.get((column + i, line + j), ()):
                        best = min(best, abs(px - x) + abs(py - y))
            ring += 1
        return best


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--kinds", default=layout.KINDS_TABLE)
    parser.add_argument("--reach", type=float, required=True, help="largest distance allowed, um")
    args = parser.parse_args()

    try:
        kinds = layout.read_kinds(args.kinds)
        masters = layout.read_lefs(args.lef)
        design = layout.read_def(args.def_file)
        table = {kind["kind"]: kind["master"] for kind in kinds}
        checked = [kind for kind in table if kind not in (layout.TIE_KIND, layout.SELECT_KIND)]
        spares = {kind: [] for kind in table}
        logic = []
        wrong = []
        for component in design["components"]:
            role = layout.role(component, masters)
            centre = layout.centre_um(component, masters, design["dbu"])
            if role == "logic":
                logic.append((component["name"], centre))
            elif role == "spare":
                kind = layout.SPARE_NAME.match(component["name"]).group(2)
                if kind not in table:
                    wrong.append(f"{component['name']}: no kind {kind} in {args.kinds}")
                elif component["master"] != table[kind]:
                    wrong.append(f"{component['name']}: {component['master']}, not {table[kind]}")
                else:
                    spares[kind].append(centre)
        if not logic:
            raise layout.LayoutError(f"{args.def_file}: no logic cells")
    except layout.LayoutError as error:
        print(f"FAIL spare reach: {error}")
        print("SPARE-REACH FAIL")
        return 1

    print(f"{args.def_file}: {len(logic)} logic cells, {sum(len(points) for points in spares.values())} spare cells, "
          f"reach {args.reach:g} um")
    print(f"{'kind':<10} {'spares':>6} {'largest um':>10} {'p95 um':>7} {'reach um':>8}  verdict  farthest cell")
    failures = []
    for kind in checked:
        if not spares[kind]:
            print(f"{kind:<10} {0:>6} {'-':>10} {'-':>7} {args.reach:>8g}  FAIL     -")
            failures.append(f"kind {kind} has no spare cells")
            continue
        nearest = Nearest(spares[kind])
        distances = [(nearest.distance(x, y), name) for name, (x, y) in logic]
        largest, farthest = max(distances)
        verdict = "PASS" if largest <= args.reach else "FAIL"
        print(f"{kind:<10} {len(spares[kind]):>6} {largest:>10.2f} {percentile([d for d, _ in distances], 0.95):>7.2f} "
              f"{args.reach:>8g}  {verdict:<7}  {farthest}")
        if verdict == "FAIL":
            over = sum(1 for distance, _ in distances if distance > args.reach)
            failures.append(f"kind {kind}: {over} logic cells beyond {args.reach:g} um, farthest {largest:.2f} um")
    for kind in (layout.TIE_KIND, layout.SELECT_KIND):
        if kind in table and not spares[kind]:
            failures.append(f"kind {kind} has no spare cells")
    failures += wrong
    for failure in failures:
        print(f"FAIL spare reach: {failure}")
    print("SPARE-REACH FAIL" if failures else "SPARE-REACH PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
