#!/usr/bin/env python3
"""Bumps of a top's sign-off power sources against a checkerboard of alternating rails."""

import argparse
import itertools
import math
import sys
import tomllib
from pathlib import Path

PITCH_UM = 45.0
PAD_UM = 16.0
TOLERANCE_UM = 0.5
LISTED = 20


class CheckError(Exception):
    pass


# configuration

def merge(into, data, origin):
    """Included files add up: tables merge, arrays of tables append, and no value may be given twice."""
    for key, value in data.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, origin)
        elif isinstance(into[key], list) and isinstance(value, list) \
                and all(isinstance(item, dict) for item in into[key] + value):
            into[key] = into[key] + value
        else:
            raise CheckError(f"{origin} gives {key} again")


def read_config(path, seen=()):
    if path in seen:
        raise CheckError(f"{path} includes itself")
    try:
        data = tomllib.loads(Path(path).read_text())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    if not isinstance(includes, list) or not all(isinstance(name, str) for name in includes):
        raise CheckError(f"{path}: include is neither a path nor a list of paths")
    config = {}
    for name in includes:
        merge(config, read_config(name, seen + (path,)), name)
    merge(config, data, path)
    return config


def read_sources(config, path):
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise CheckError(f"{path} and its includes give no [power] sources")
    if len(sources) != 2:
        raise CheckError(f"[power] sources name {len(sources)} rails ({', '.join(sorted(sources))}), not two")
    rails = {}
    for rail, points in sources.items():
        if not isinstance(points, list) or not points:
            raise CheckError(f"sources.{rail} holds no points")
        rails[rail] = []
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:])):
                raise CheckError(f"sources.{rail}: unparsed point {point!r}")
            rails[rail].append((float(point[1]), float(point[2])))
    return rails


# bumps

# Points of one rail belong to one bump when a chain of them links them, each
# link no longer than the pad along x and along y. A bump's points must then
# lie within one pad, and its centre is the mean of its points.
def cluster(points, pad):
    groups = []
    unplaced = list(points)
    while unplaced:
        group = [unplaced.pop()]
        grown = True
        while grown:
            near = [point for point in unplaced
                    if any(abs(point[0] - x) <= pad and abs(point[1] - y) <= pad for x, y in group)]
            for point in near:
                unplaced.remove(point)
            group += near
            grown = bool(near)
        groups.append(group)
    return groups


def bumps_of(rails, pad, tolerance):
    bumps = []
    for rail, points in rails.items():
        for group in cluster(points, pad):
            xs = [x for x, _ in group]
            ys = [y for _, y in group]
            centre = (sum(xs) / len(xs), sum(ys) / len(ys))
            if max(xs) - min(xs) > pad + tolerance or max(ys) - min(ys) > pad + tolerance:
                raise CheckError(f"{rail} points around ({centre[0]:.2f}, {centre[1]:.2f}) span "
                                 f"{max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f} um, more than one {pad:g} um pad")
            bumps.append((centre[0], centre[1], rail, len(group)))
    return sorted(bumps, key=lambda bump: (bump[1], bump[0]))


def where(bump):
    return f"{bump[2]} ({bump[0]:.2f}, {bump[1]:.2f})"


# checkerboard

def check_grid(bumps, pitch, tolerance):
    faults = []

    # spacing
    closest = None
    for first, second in itertools.combinations(bumps, 2):
        distance = math.dist(first[:2], second[:2])
        if closest is None or distance < closest[0]:
            closest = (distance, first, second)
        if distance < pitch - tolerance:
            faults.append(f"{where(first)} and {where(second)} are {distance:.2f} um apart")

    # nearest neighbours along each axis
    for bump in bumps:
        for axis, name in ((0, "x"), (1, "y")):
            other = 1 - axis
            line = [peer for peer in bumps if peer is not bump and abs(peer[other] - bump[other]) <= tolerance]
            if not line:
                faults.append(f"{where(bump)} has no neighbour along {name}")
                continue
            for side in (-1, 1):
                ahead = [peer for peer in line if (peer[axis] - bump[axis]) * side > 0]
                if not ahead:
                    continue
                peer = min(ahead, key=lambda peer: abs(peer[axis] - bump[axis]))
                gap = abs(peer[axis] - bump[axis])
                if abs(gap - pitch) > tolerance:
                    faults.append(f"{where(bump)}: nearest along {name} is {where(peer)}, {gap:.2f} um away")
                elif peer[2] == bump[2]:
                    faults.append(f"{where(bump)}: nearest along {name} is {where(peer)}, of the same rail")

    # holes
    left = min(bump[0] for bump in bumps)
    bottom = min(bump[1] for bump in bumps)
    columns = round((max(bump[0] for bump in bumps) - left) / pitch) + 1
    rows = round((max(bump[1] for bump in bumps) - bottom) / pitch) + 1
    for column, row in itertools.product(range(columns), range(rows)):
        x, y = left + column * pitch, bottom + row * pitch
        if not any(abs(bump[0] - x) <= tolerance and abs(bump[1] - y) <= tolerance for bump in bumps):
            faults.append(f"no bump at ({x:.2f}, {y:.2f}), inside the grid")
    return faults, closest, columns, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration of the top")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="bump pitch along x and y, in um")
    parser.add_argument("--pad", type=float, default=PAD_UM, help="pad size, in um")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_UM, help="in um")
    args = parser.parse_args()

    try:
        rails = read_sources(read_config(args.config), args.config)
        bumps = bumps_of(rails, args.pad, args.tolerance)
    except CheckError as error:
        print(f"FAIL bump grid: {error}")
        return 1
    if len(bumps) < 2:
        print(f"FAIL bump grid: {args.config} gives {len(bumps)} bump")
        return 1

    faults, closest, columns, rows = check_grid(bumps, args.pitch, args.tolerance)
    counts = ", ".join(f"{sum(1 for bump in bumps if bump[2] == rail)} {rail}" for rail in sorted(rails))
    for fault in faults[:LISTED]:
        print(fault)
    if len(faults) > LISTED:
        print(f"and {len(faults) - LISTED} more")
    figure = (f"{len(bumps)} bumps ({counts}) over {columns} x {rows} places at {args.pitch:g} um, "
              f"closest {where(closest[1])} and {where(closest[2])} {closest[0]:.2f} um apart")
    if faults:
        print(f"FAIL bump grid: {len(faults)} fault{'s' if len(faults) > 1 else ''}, {figure}")
        return 1
    print(f"PASS bump grid: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
