#!/usr/bin/env python3
"""Reach and grid pitch of the spare-cell groups of one level, from its routed layout and sign-off."""

import argparse
import gzip
import json
import math
import os
import re
import sys

import spare_layout as layout

SITE_WIDTH = 0.054
# loads of a detour of 5 to 60 um on the signal layers
LOAD_RANGE_FF = (1.44, 11.52)
INPUT_SLEW_PS = 40.0


class PlanError(Exception):
    pass


def read_wire_rc(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        raise PlanError(f"no set_wire_rc -signal in {path}")
    return float(match.group(1)), float(match.group(2))


def read_late_derate(path):
    with open(path) as handle:
        text = handle.read()
    values = {kind: float(value) for value, kind in
              re.findall(r"^set_timing_derate -late ([0-9.]+) -(cell_delay|net_delay)\s*$", text, re.M)}
    if set(values) != {"cell_delay", "net_delay"}:
        raise PlanError(f"no late cell and net derates in {path}")
    return values


def liberty_groups(text, keyword):
    """(name, body) of every group `keyword (name) { ... }` at any depth."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise PlanError(f"unbalanced {keyword} ({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"\\]+", text) if value]


def read_drives(paths, wanted):
    """Largest delay per load (kohm) of any arc and edge, largest pin capacitance (fF) and whether sequential."""
    drives = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        templates = {}
        for name, body in liberty_groups(text, "lu_table_template"):
            indices = dict(re.findall(r"(index_[12])\s*\(\s*\"([^\"]*)\"\s*\)", body))
            variables = dict(re.findall(r"(variable_[12])\s*:\s*(\w+)", body))
            templates[name] = (indices, variables)
        for cell, body in liberty_groups(text, "cell"):
            if cell not in wanted:
                continue
            slopes = []
            for kind in ("cell_rise", "cell_fall"):
                for template, table in liberty_groups(body, kind):
                    slopes.append(load_slope(table, templates.get(template, ({}, {}))))
            capacitance = [float(value) for value in re.findall(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", body, re.M)]
            if not slopes or not capacitance:
                raise PlanError(f"no delay tables or pin capacitance for {cell} in {path}")
            sequential = re.search(r"^\s*(ff|latch)\s*\(", body, re.M) is not None
            drives[cell] = (max(slopes), max(capacitance), sequential)
    missing = sorted(set(wanted) - set(drives))
    if missing:
        raise PlanError(f"no Liberty cell for {' '.join(missing)}")
    return drives


def load_slope(table, template):
    indices, variables = template
    own = dict(re.findall(r"(index_[12])\s*\(\s*\"([^\"]*)\"\s*\)", table))
    indices = {**indices, **own}
    values = re.search(r"values\s*\(([^;]*)\)\s*;", table)
    if not values or "index_1" not in indices or "index_2" not in indices:
        raise PlanError("delay table without indices or values")
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    first, second = numbers(indices["index_1"]), numbers(indices["index_2"])
    if variables.get("variable_1") == "total_output_net_capacitance":
        rows = [list(column) for column in zip(*rows)]
        first, second = second, first
    slew = min(range(len(first)), key=lambda index: abs(first[index] - INPUT_SLEW_PS))
    low = min(range(len(second)), key=lambda index: abs(second[index] - LOAD_RANGE_FF[0]))
    high = min(range(len(second)), key=lambda index: abs(second[index] - LOAD_RANGE_FF[1]))
    return (rows[slew][high] - rows[slew][low]) / (second[high] - second[low])


def read_endpoints(paths):
    """Worst setup slack (ps) of every endpoint over the tables."""
    worst = {}
    for path in paths:
        rows = 0
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "max", "setup"]:
                    continue
                if len(fields) < 6:
                    raise PlanError(f"{path}: short slack row {line.strip()}")
                slack = 1000.0 * float(fields[4])
                worst[fields[5]] = min(slack, worst.get(fields[5], slack))
                rows += 1
        if rows == 0:
            raise PlanError(f"{path}: no setup slack rows")
    return worst


def detour_delay(distance, drive, input_cap, resistance, capacitance, derate):
    """Two segments of `distance` um, each driven by `drive` and ending on one input."""
    segment = (derate["cell_delay"] * drive * capacitance * distance
               + derate["net_delay"] * resistance * distance * (capacitance * distance / 2 + input_cap))
    return 2 * segment


def largest_distance(budget, *model):
    distance = 0.0
    while detour_delay(distance + 0.1, *model) <= budget:
        distance += 0.1
    return round(distance, 1)


def fill_rows(design, masters):
    """Free intervals of fill in each row, merged where fill cells abut."""
    dbu = design["dbu"]
    pieces = {}
    for component in design["components"]:
        if layout.role(component, masters) != "physical" or "SPACER" not in masters[component["master"]]["class"]:
            continue
        x1, y1, x2, _ = layout.box_um(component, masters, dbu)
        pieces.setdefault(round(y1, 3), []).append([x1, x2])
    rows = {}
    for y, intervals in pieces.items():
        intervals.sort()
        merged = [intervals[0]]
        for start, end in intervals[1:]:
            if start - merged[-1][1] < 1e-6:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        rows[y] = merged
    return rows


def place_group(point, widths, rows, row_height):
    """Puts each cell into the nearest fill that fits: distance from the point, left edge and row of each."""
    gx, gy = point
    placed = []
    order = sorted(rows, key=lambda y: abs(y + row_height / 2 - gy))
    for width in widths:
        best = None
        for y in order:
            dy = abs(y + row_height / 2 - gy)
            if best is not None and dy >= best[0]:
                break
            for index, (start, end) in enumerate(rows[y]):
                if end - start < width - 1e-6:
                    continue
                left = start + math.ceil((min(max(gx - width / 2, start), end - width) - start) / SITE_WIDTH - 1e-6) * SITE_WIDTH
                if left + width > end + 1e-6:
                    left = end - width
                distance = abs(left + width / 2 - gx) + dy
                if best is None or distance < best[0]:
                    best = (distance, y, index, left)
        if best is None:
            return None
        distance, y, index, left = best
        start, end = rows[y].pop(index)
        rows[y][index:index] = [piece for piece in ([start, left], [left + width, end]) if piece[1] - piece[0] > 1e-6]
        placed.append((distance, left, y))
    return placed


def grid_points(core, pitch, centres):
    """Grid points with a logic cell within one pitch. The others, deep in a tile or in the channels
    between tiles, serve no cell. The cells of a point on a macro go to the nearest fill."""
    buckets = {}
    for x, y in centres:
        buckets.setdefault((int(x // pitch), int(y // pitch)), []).append((x, y))
    x1, y1, x2, y2 = core
    columns = max(1, math.ceil((x2 - x1) / pitch))
    lines = max(1, math.ceil((y2 - y1) / pitch))
    points = []
    for column in range(columns):
        for line in range(lines):
            x = x1 + (column + 0.5) * (x2 - x1) / columns
            y = y1 + (line + 0.5) * (y2 - y1) / lines
            near = (buckets.get((int(x // pitch) + i, int(y // pitch) + j), []) for i in (-1, 0, 1) for j in (-1, 0, 1))
            if any(abs(cx - x) + abs(cy - y) <= pitch for bucket in near for cx, cy in bucket):
                points.append((x, y))
    return points, columns * lines


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--report", required=True, help="sign-off report.json of the same layout")
    parser.add_argument("--derates", required=True, help="the level's port constraints with its timing derates")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of hardened blocks")
    parser.add_argument("--kinds", default=layout.KINDS_TABLE)
    parser.add_argument("--share", type=float, required=True, help="share of the worst setup slack for the detour")
    parser.add_argument("--spread-percentile", type=float, default=95.0)
    parser.add_argument("--timing", nargs="+", required=True, help="sign-off's sta.tsv of each mode at SS")
    parser.add_argument("--pitch", type=float, nargs="*", default=[], help="pitches to tabulate")
    parser.add_argument("--layout", nargs=2, metavar=("PITCH", "DEF"),
                        help="write the release's DEF with groups placed at this pitch as the plan models the stage")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        figures = report["figures"]
        setup = {key: value for key, value in figures.items() if re.fullmatch(r"setup_slack_\w+_SS_ns", key)}
        if not setup or "setup_slack_ns" not in figures:
            raise PlanError(f"no setup slack at SS in {args.report}")
        worst_key = min(setup, key=setup.get)
        worst_ps = 1000.0 * setup[worst_key]

        kinds = layout.read_kinds(args.kinds)
        masters = {kind["master"] for kind in kinds if kind["kind"] != layout.TIE_KIND}
        libraries = [os.path.join(layout.PLATFORM, "lib", "NLDM", name) for name in sorted(os.listdir(
            os.path.join(layout.PLATFORM, "lib", "NLDM"))) if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_RVT_SS_nldm_2", name)]
        drives = read_drives(libraries, masters)
        x1_drives = {cell: value for cell, value in drives.items() if re.search(r"x1_", cell) and not value[2]}
        drive_cell = max(x1_drives, key=lambda cell: x1_drives[cell][0])
        drive = x1_drives[drive_cell][0]
        input_cap = max(value[1] for value in x1_drives.values())
        resistance, capacitance = read_wire_rc(os.path.join(layout.PLATFORM, "setRC.tcl"))
        derate = read_late_derate(args.derates)
        model = (drive, input_cap, resistance, capacitance, derate)

        endpoints = read_endpoints(args.timing)

        budget = args.share * worst_ps
        reach = largest_distance(budget, *model)

        lefs = layout.read_lefs(layout.kit_lefs() + [os.path.join(layout.PLATFORM, "lef", "fakeregfile_128x64.lef")] + args.lef)
        design = layout.read_def(args.def_file)
        for component in design["components"]:
            layout.role(component, lefs)
        dbu = design["dbu"]
        core = layout.core_box(design)
        widths = [lefs[kind["master"]]["size"][0] for kind in kinds for _ in range(kind["count"])]
        group_area = sum(width * lefs[kinds[0]["master"]]["size"][1] for width in widths)
        row_height = lefs[kinds[0]["master"]]["size"][1]
        logic = [component for component in design["components"] if layout.role(component, lefs) in ("logic", "tie")]
        macros = [layout.box_um(component, lefs, dbu) for component in design["components"]
                  if layout.role(component, lefs) == "macro"]
        centres = [layout.centre_um(component, lefs, dbu) for component in logic]
        cell_area = sum(lefs[component["master"]]["size"][0] * lefs[component["master"]]["size"][1] for component in logic)
    except (OSError, KeyError, ValueError, PlanError, layout.LayoutError) as error:
        print(f"FAIL spare plan: {error}")
        return 1

    print(f"worst setup slack at SS: {worst_ps:.1f} ps ({worst_key})")
    print(f"signal wire: {1000 * resistance:.1f} ohm/um, {capacitance:.4f} fF/um (setRC.tcl, set_wire_rc -signal)")
    print(f"x1 drive at SS: {drive:.2f} kohm ({drive_cell}, worst arc and edge, "
          f"{LOAD_RANGE_FF[0]:g} to {LOAD_RANGE_FF[1]:g} fF at {INPUT_SLEW_PS:g} ps), input up to {input_cap:.3f} fF")
    print(f"late derate: cell {derate['cell_delay']:g}, net {derate['net_delay']:g}")
    print(f"detour cost: {detour_delay(1.0, *model):.2f} ps at 1 um, {detour_delay(10.0, *model):.1f} ps at 10 um")
    print(f"budget: {args.share:.3f} x {worst_ps:.1f} = {budget:.1f} ps, reach {reach:.1f} um")
    print(f"group: {len(widths)} cells, {sum(widths):.3f} um of row, {group_area:.3f} um2")

    # the spread depends on how much fill the grid has used, so the pitch is
    # settled by iterating down from the reach
    pitch = reach
    while True:
        result = try_pitch(design, lefs, core, macros, centres, kinds, widths, row_height, pitch, args.spread_percentile)
        if result is None:
            print(f"worst-slack reach: no grid, pitch {pitch:.1f} um needs more groups than the fill holds")
            break
        groups, spread = result
        points = len(groups)
        fitted = math.floor((reach - spread) * 10 + 1e-6) / 10
        if fitted >= pitch:
            print(f"worst-slack reach: pitch {pitch:.1f} um, {points} groups, {points * len(widths)} cells")
            break
        if fitted <= 0:
            print(f"worst-slack reach: no grid, the spread alone is {spread:.2f} um")
            break
        pitch = fitted

    print(f"{'pitch':>6} {'groups':>6} {'cells':>6} {'cell %':>6} {'um2':>7} {'area %':>6} {'spread':>6} "
          f"{'reach':>6} {'detour':>6} {'needs':>6} {'endpoints under':>16}")
    for pitch in args.pitch:
        result = try_pitch(design, lefs, core, macros, centres, kinds, widths, row_height, pitch, args.spread_percentile, quiet=True)
        if result is None:
            print(f"{pitch:6.1f} more groups than the fill holds")
            continue
        groups, spread = result
        points = len(groups)
        met = math.ceil((pitch + spread) * 10 - 1e-6) / 10
        detour = detour_delay(met, *model)
        needs = detour / args.share
        under = sum(1 for value in endpoints.values() if value < needs)
        print(f"{pitch:6.1f} {points:6d} {points * len(widths):6d} {100.0 * points * len(widths) / len(logic):6.1f} "
              f"{points * group_area:7.1f} {100.0 * points * group_area / cell_area:6.1f} {spread:6.2f} {met:6.1f} "
              f"{detour:6.1f} {needs:6.1f} {under:7d} {100.0 * under / len(endpoints):7.1f}%")
    print(f"cells {len(logic)} and cell area {cell_area:.1f} um2 without fill, taps and macros; "
          f"{len(endpoints)} setup endpoints at SS")

    if args.layout:
        pitch = float(args.layout[0])
        result = try_pitch(design, lefs, core, macros, centres, kinds, widths, row_height, pitch, args.spread_percentile)
        if result is None:
            print(f"FAIL spare plan: pitch {pitch:g} um needs more groups than the fill holds")
            return 1
        try:
            write_layout(args.def_file, args.layout[1], design, lefs, kinds, result[0])
        except (OSError, PlanError) as error:
            print(f"FAIL spare plan: {error}")
            return 1
        print(f"wrote {args.layout[1]}: {len(result[0])} groups at {pitch:g} um, placed by the plan's model of the stage")
    return 0


def write_layout(source, target, design, lefs, kinds, groups):
    """The source DEF with every group added as components and tie nets; the fill is left as it was."""
    dbu = design["dbu"]
    orients = {round(y / dbu, 3): orient for _, _, y, _, _, orient in design["rows"]}
    components = []
    nets = []
    for number, placed in enumerate(groups):
        group = f"spare_g{number:03d}"
        names = []
        index = 0
        for kind in kinds:
            for copy in range(kind["count"]):
                _, left, y = placed[index]
                index += 1
                name = f"{group}_{kind['kind']}_{copy}"
                names.append((name, kind["master"]))
                components.append(f"    - {name} {kind['master']} + SOURCE DIST + PLACED "
                                  f"( {round(left * dbu)} {round(y * dbu)} ) {orients[round(y, 3)]} ;")
        tie = next(name for name, master in names if name.endswith(f"_{layout.TIE_KIND}_0"))
        tie_master = lefs[next(master for name, master in names if name == tie)]
        connections = [f"( {tie} {pin} )" for pin in layout.signal_pins(tie_master, "OUTPUT")]
        for name, master in names:
            if name != tie:
                connections += [f"( {name} {pin} )" for pin in layout.signal_pins(lefs[master], "INPUT")]
        nets.append(f"    - {group}_tie_lo {' '.join(connections)} + USE SIGNAL ;")
    with open(source) as handle:
        text = handle.read()
    text, found = re.subn(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + len(components)} ;",
                          text, count=1, flags=re.M)
    text = text.replace("\nEND COMPONENTS", "\n" + "\n".join(components) + "\nEND COMPONENTS", 1)
    text, found_nets = re.subn(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + len(nets)} ;",
                               text, count=1, flags=re.M)
    text = text.replace("\nEND NETS", "\n" + "\n".join(nets) + "\nEND NETS", 1)
    if not found or not found_nets:
        raise PlanError(f"{source}: no COMPONENTS or NETS section to extend")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)


def try_pitch(design, lefs, core, macros, centres, kinds, widths, row_height, pitch, spread_percentile, quiet=False):
    """Groups placed at this pitch and the spread of the kind that lands farthest."""
    rows = fill_rows(design, lefs)
    points, total = grid_points(core, pitch, centres)
    owners = [kind["kind"] for kind in kinds for _ in range(kind["count"])]
    per_kind = {}
    farthest = []
    groups = []
    for point in points:
        placed = place_group(point, widths, rows, row_height)
        if placed is None:
            return None
        groups.append(placed)
        if any(a <= point[0] <= c and b <= point[1] <= d for a, b, c, d in macros):
            continue
        distances = [distance for distance, _, _ in placed]
        farthest.append(max(distances))
        nearest = {}
        for owner, distance in zip(owners, distances):
            nearest[owner] = min(distance, nearest.get(owner, distance))
        for owner, distance in nearest.items():
            per_kind.setdefault(owner, []).append(distance)
    checked = {owner: values for owner, values in per_kind.items()
               if owner not in (layout.TIE_KIND, layout.SELECT_KIND)}
    share = spread_percentile / 100.0
    spreads = {owner: percentile(values, share) for owner, values in checked.items()}
    widest = max(spreads, key=spreads.get)
    if not quiet:
        print(f"pitch {pitch:.1f} um: {len(points)} groups of {total} grid points ({len(farthest)} off the macros), whole group within "
              f"{percentile(farthest, share):.2f} um ({spread_percentile:g}th percentile), nearest cell of each kind within "
              f"{spreads[widest]:.2f} um ({widest}), largest {max(max(values) for values in checked.values()):.2f} um")
    return groups, spreads[widest]


if __name__ == "__main__":
    sys.exit(main())
