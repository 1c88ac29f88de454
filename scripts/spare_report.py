#!/usr/bin/env python3
"""Hand-off table of the spare cells of one level, from its DEF and the kinds table."""

import argparse
import csv
import sys

import spare_layout as layout

COLUMNS = ["name", "kind", "function", "master", "x_um", "y_um", "orientation", "tie_net"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--kinds", default=layout.KINDS_TABLE)
    parser.add_argument("--out", required=True, help="tab-separated table to write")
    args = parser.parse_args()

    try:
        kinds = layout.read_kinds(args.kinds)
        masters = layout.read_lefs(args.lef)
        design = layout.read_def(args.def_file)
        spares = [component for component in design["components"] if layout.role(component, masters) == "spare"]
        if not spares:
            raise layout.LayoutError(f"{args.def_file}: no spare cells")
        connections = layout.read_connections(args.def_file, "spare_")
    except (OSError, layout.LayoutError) as error:
        print(f"FAIL spare report: {error}")
        return 1

    table = {kind["kind"]: kind for kind in kinds}
    rows = []
    problems = []
    summary = {kind["kind"]: {"cells": 0, "groups": set(), "untied": 0} for kind in kinds}
    order = {kind["kind"]: index for index, kind in enumerate(kinds)}

    def position(component):
        match = layout.SPARE_NAME.match(component["name"])
        return int(match.group(1)), order.get(match.group(2), len(order)), match.group(2), int(match.group(3))

    for component in sorted(spares, key=position):
        match = layout.SPARE_NAME.match(component["name"])
        group, kind = match.group(1), match.group(2)
        if kind not in table:
            problems.append(f"{component['name']}: no kind {kind} in {args.kinds}")
            continue
        if component["master"] != table[kind]["master"]:
            problems.append(f"{component['name']}: {component['master']}, not {table[kind]['master']}")
        direction = "OUTPUT" if kind == layout.TIE_KIND else "INPUT"
        pins = layout.signal_pins(masters[component["master"]], direction)
        nets = sorted({connections.get((component["name"], pin), "open") for pin in pins})
        expected = f"spare_g{group}_tie_lo"
        if nets != [expected]:
            summary[kind]["untied"] += 1
        summary[kind]["cells"] += 1
        summary[kind]["groups"].add(group)
        dbu = design["dbu"]
        rows.append([component["name"], kind, table[kind]["function"], component["master"],
                     f"{component['x'] / dbu:.3f}", f"{component['y'] / dbu:.3f}", component["orient"], ",".join(nets)])

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)

    groups = len({group for entry in summary.values() for group in entry["groups"]})
    print(f"{args.def_file}: {len(rows)} spare cells in {groups} groups, written to {args.out}")
    for kind in kinds:
        entry = summary[kind["kind"]]
        expected = groups * kind["count"]
        tied = "every input tied to its group's net" if kind["kind"] != layout.TIE_KIND else "driving its group's net"
        if entry["untied"]:
            tied = f"{entry['untied']} not on their group's net"
            problems.append(f"kind {kind['kind']}: {entry['untied']} cells not on their group's tie net")
        if entry["cells"] != expected:
            problems.append(f"kind {kind['kind']}: {entry['cells']} cells, {kind['count']} in each of {groups} groups is {expected}")
        print(f"kind {kind['kind']}: {entry['cells']} x {kind['master']} in {len(entry['groups'])} groups, {tied}")
    for problem in problems:
        print(f"FAIL spare report: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
