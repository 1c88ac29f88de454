#!/usr/bin/env python3
"""Room in the fill for upsizing the cells of the failing setup paths of a routed layout."""

import argparse
import bisect
import collections
import fnmatch
import re
import sys

import spare_layout as layout

DRIVE = re.compile(r"^(\w+?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(\w+)$")


def drive_value(text):
    if text.startswith("p"):
        return float("0." + text[1:])
    return float(text.replace("p", "."))


def read_paths(path):
    """Slack and cells of each endpoint's path, worst first."""
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ps", "cells"]:
            raise layout.LayoutError(f"{path}: not a setup paths table")
        for line in handle:
            endpoint, slack, cells = line.rstrip("\n").split("\t")
            rows.append((float(slack), endpoint, cells.split()))
    if not rows:
        raise layout.LayoutError(f"{path}: no paths")
    return sorted(rows)


def larger_masters(masters, dont_use):
    """Next drive up of every sized master, of the same function and threshold voltage."""
    families = collections.defaultdict(list)
    for name, master in masters.items():
        match = DRIVE.match(name)
        if not match or master["size"] is None or any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        families[(match.group(1), match.group(4))].append((drive_value(match.group(2)), master["size"][0], name))
    larger = {}
    for members in families.values():
        members.sort()
        for index, (drive, _, name) in enumerate(members):
            bigger = [member for member in members[index + 1:] if member[0] > drive]
            if bigger:
                larger[name] = bigger[0][2]
    return larger


def upsize(names, cells, masters, larger, fill, share=False):
    """Upsizes that the fill touching each cell can take. Shared, each takes its
    width from the fill on its right first, and the later ones find what is left."""
    starts = {}
    ends = {}
    for y, merged in merged_runs(fill).items():
        for run in merged:
            starts[(y, round(run[0], 3))] = run
            ends[(y, round(run[1], 3))] = run
    fitted = 0
    short = []
    for name in names:
        master, (x1, y1, x2, _) = cells[name]
        grow = masters[larger[master]]["size"][0] - masters[master]["size"][0]
        y = round(y1, 3)
        left = ends.get((y, round(x1, 3)))
        right = starts.get((y, round(x2, 3)))
        free_left = left[1] - left[0] if left else 0.0
        free_right = right[1] - right[0] if right else 0.0
        if free_left + free_right < grow - 1e-6:
            short.append(name)
            continue
        fitted += 1
        if not share:
            continue
        from_right = min(grow, free_right)
        if from_right > 0:
            del starts[(y, round(right[0], 3))]
            right[0] += from_right
            starts[(y, round(right[0], 3))] = right
        if grow - from_right > 1e-6:
            del ends[(y, round(left[1], 3))]
            left[1] -= grow - from_right
            ends[(y, round(left[1], 3))] = left
    return fitted, short


def merged_runs(fill):
    rows = {}
    for y, pieces in fill.items():
        merged = []
        for start, end in sorted(pieces):
            if merged and start - merged[-1][1] < 1e-6:
                merged[-1][1] = end
            else:
                merged.append([start, end])
        rows[y] = merged
    return rows


def buffer_room(names, cells, fill, width, distance):
    """Cells with a run of fill at least `width` wide within `distance` of their centre."""
    rows = {y: [run for run in runs if run[1] - run[0] >= width - 1e-6] for y, runs in merged_runs(fill).items()}
    starts = {y: [run[0] for run in runs] for y, runs in rows.items()}
    found = 0
    for name in names:
        _, (x1, y1, x2, y2) = cells[name]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        best = None
        for row_y, runs in rows.items():
            height = (y1 - row_y) if row_y < y1 else (row_y - y1)
            if height > distance or not runs:
                continue
            index = bisect.bisect_right(starts[row_y], x)
            for run in runs[max(0, index - 1):index + 1]:
                across = max(run[0] - x, 0.0, x - run[1])
                if best is None or height + across < best:
                    best = height + across
        if best is not None and best <= distance:
            found += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--paths", required=True, help="table of scripts/setup_paths.tcl")
    parser.add_argument("--dont-use", nargs="*", default=[], help="masters that the layout may not use")
    parser.add_argument("--buffer", required=True, help="buffer that a repair would insert")
    parser.add_argument("--buffer-distance", type=float, required=True, help="um from a cell's centre")
    args = parser.parse_args()

    try:
        masters = layout.read_lefs(args.lef)
        design = layout.read_def(args.def_file)
        paths = read_paths(args.paths)
        larger = larger_masters(masters, args.dont_use)
        if args.buffer not in masters:
            raise layout.LayoutError(f"no LEF size for {args.buffer}")
        dbu = design["dbu"]
        fill = collections.defaultdict(list)
        cells = {}
        for component in design["components"]:
            role = layout.role(component, masters)
            box = layout.box_um(component, masters, dbu)
            if role == "physical" and "SPACER" in masters[component["master"]]["class"]:
                fill[round(box[1], 3)].append([box[0], box[2]])
            elif role in ("logic", "tie"):
                cells[component["name"]] = (component["master"], box)
        placed = {component["name"] for component in design["components"]}
        missing = sorted({name for _, _, names in paths for name in names if name not in placed})
        if missing:
            raise layout.LayoutError(f"{len(missing)} path cells not in {args.def_file}, such as {missing[0]}")
    except (OSError, ValueError, layout.LayoutError) as error:
        print(f"FAIL eco room: {error}")
        return 1

    order = []
    for _, _, names in paths:
        for name in names:
            if name in cells and name not in order:
                order.append(name)
    sized = [name for name in order if cells[name][0] in larger]
    no_larger = len(order) - len(sized)
    alone, _ = upsize(sized, cells, masters, larger, fill)
    together, short = upsize(sized, cells, masters, larger, fill, share=True)
    buffered = buffer_room(order, cells, fill, masters[args.buffer]["size"][0], args.buffer_distance)

    print(f"{args.def_file}: {len(paths)} endpoints from {paths[0][0]:.1f} to {paths[-1][0]:.1f} ps, "
          f"{len(order)} cells on their paths")
    twins = sum(1 for name in order if cells[name][0].endswith("_R") and cells[name][0][:-1] + "L" in masters)
    print(f"RVT cells with an LVT twin of the same footprint: {twins}")
    print(f"cells with a larger drive: {len(sized)} ({no_larger} at their largest)")
    print(f"upsizes with room in the abutting fill: {alone} of {len(sized)} each alone, "
          f"{together} of {len(sized)} all together, worst path first")
    print(f"cells with room for a {args.buffer} within {args.buffer_distance:g} um: {buffered} of {len(order)}")
    print(f"fill: {sum(end - start for pieces in fill.values() for start, end in pieces):.1f} um of row")
    if short:
        print(f"without room: {' '.join(short[:10])}{' ...' if len(short) > 10 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
