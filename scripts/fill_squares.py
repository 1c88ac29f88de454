#!/usr/bin/env python3
"""Free fill in each square of a spare grid that holds logic, as the spare stages divide the core."""

import argparse
import collections
import math
import sys

import spare_layout as layout


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--kinds", default=layout.KINDS_TABLE)
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch, um")
    args = parser.parse_args()

    try:
        kinds = layout.read_kinds(args.kinds)
        masters = layout.read_lefs(args.lef)
        design = layout.read_def(args.def_file)
        x1, y1, x2, y2 = layout.core_box(design)
    except (OSError, layout.LayoutError) as error:
        print(f"FAIL fill squares: {error}")
        return 1

    columns = math.ceil((x2 - x1) / args.pitch)
    lines = math.ceil((y2 - y1) / args.pitch)
    width = (x2 - x1) / columns
    height = (y2 - y1) / lines
    group_area = sum(masters[kind["master"]]["size"][0] * masters[kind["master"]]["size"][1] * kind["count"]
                     for kind in kinds)
    fill = collections.Counter()
    logic = collections.Counter()
    spares = collections.Counter()
    for component in design["components"]:
        role = layout.role(component, masters)
        box = layout.box_um(component, masters, design["dbu"])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        square = (min(columns - 1, int((x - x1) / width)), min(lines - 1, int((y - y1) / height)))
        if role == "physical" and "SPACER" in masters[component["master"]]["class"]:
            fill[square] += (box[2] - box[0]) * (box[3] - box[1])
        elif role == "logic":
            logic[square] += 1
        elif role == "spare":
            spares[square] += 1
    if not logic:
        print(f"FAIL fill squares: {args.def_file}: no logic cells")
        return 1

    areas = [fill[square] for square in logic]
    print(f"{args.def_file}: {columns} x {lines} squares of {width:.2f} x {height:.2f} um ({width * height:.1f} um2), "
          f"{len(logic)} with logic, {sum(1 for square in logic if spares[square])} of them with spare cells")
    print(f"fill per square with logic (um2): least {min(areas):.2f}, 5th percentile {percentile(areas, 0.05):.2f}, "
          f"median {percentile(areas, 0.5):.2f}, most {max(areas):.2f}")
    print(f"squares with less fill than a group ({group_area:.3f} um2): {sum(1 for area in areas if area < group_area)}, "
          f"than two groups: {sum(1 for area in areas if area < 2 * group_area)}")
    print(f"fill: {sum(areas):.1f} um2 in squares with logic, {sum(fill.values()):.1f} um2 in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
