#!/usr/bin/env python3
"""Utilization, spare count, area and leakage, and the hold-buffer and SLVT shares of a layout with and without its spares."""

import argparse
import gzip
import re
import sys

import spare_layout as layout
from vt_hold_share import HOLD_BUFFER, CheckError, count_level, read_liberty


def read_leakage(paths, wanted):
    """Leakage (pW) of each cell, from its leakage_power group without a when condition."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        units = re.search(r"leakage_power_unit\s*:\s*\"1pW\"", text)
        if not units:
            raise layout.LayoutError(f"{path}: leakage not in pW")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", text[start:end])
            values = [float(re.search(r"value\s*:\s*([0-9.eE+-]+)", group).group(1))
                      for group in groups if "when" not in group and re.search(r"value\s*:", group)]
            if not values:
                raise layout.LayoutError(f"{path}: no leakage without a condition for {name}")
            leakage[name] = sum(values)
    missing = sorted(set(wanted) - set(leakage))
    if missing:
        raise layout.LayoutError(f"no TT leakage for {' '.join(missing)}")
    return leakage


def level_figures(design, masters, cells, skip):
    """Figures of one level, counted with every cell and again without the spares."""
    core = layout.core_area(design)
    figures = {}
    for label, keep in (("without", lambda component: layout.role(component, masters) != "spare"),
                        ("with", lambda component: True)):
        used = 0.0
        instances = []
        for component in design["components"]:
            if not keep(component):
                continue
            role = layout.role(component, masters)
            master = masters[component["master"]]
            if role == "physical" and "SPACER" in master["class"]:
                continue
            width, height = master["size"]
            used += width * height
            if role in ("logic", "tie", "spare"):
                instances.append((component["master"], component["name"]))
            elif role == "macro" and component["master"] not in skip:
                instances.append((component["master"], component["name"]))
        share = count_level(instances, cells, skip)
        figures[label] = {"utilization": 100.0 * used / core, "core": core, **share}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--kinds", default=layout.KINDS_TABLE)
    parser.add_argument("--lib", nargs="+", required=True, help="standard-cell Liberty of every threshold voltage (areas)")
    parser.add_argument("--leakage-lib", nargs="+", required=True, help="RVT Liberty at TT, 0.70 V, 25 C")
    parser.add_argument("--twin-leakage-lib", nargs="*", default=[], help="LVT Liberty at TT, for the leakage of LVT twins")
    parser.add_argument("--leakage-corner", default="TT 0.70 V 25 C", help="corner of the leakage libraries")
    parser.add_argument("--block", nargs=2, metavar=("MODULE", "DEF"),
                        help="DEF of the hardened block that this level instantiates, for the engine's shares")
    parser.add_argument("--macro", nargs="*", default=[], help="cells left out of the shares, such as memories")
    args = parser.parse_args()

    try:
        kinds = layout.read_kinds(args.kinds)
        masters = layout.read_lefs(args.lef)
        design = layout.read_def(args.def_file)
        cells = read_liberty(args.lib)
        skip = set(args.macro)
        block = None
        if args.block:
            skip.add(args.block[0])
            block_design = layout.read_def(args.block[1])
            block = level_figures(block_design, masters, cells, set(args.macro))
            copies = sum(1 for component in design["components"] if component["master"] == args.block[0])
            if copies == 0:
                raise layout.LayoutError(f"{args.def_file} has no instance of {args.block[0]}")
        level = level_figures(design, masters, cells, skip)
        spares = [component for component in design["components"] if layout.role(component, masters) == "spare"]
        leakage = read_leakage(args.leakage_lib, {component["master"] for component in spares}
                               | {kind["master"] for kind in kinds})
        twins = {kind["master"]: re.sub(r"_R$", "_L", kind["master"]) for kind in kinds}
        twin_leakage = read_leakage(args.twin_leakage_lib, set(twins.values())) if args.twin_leakage_lib else {}
    except (OSError, CheckError, layout.LayoutError) as error:
        print(f"FAIL spare figures: {error}")
        return 1

    spare_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1] for component in spares)
    spare_leakage = sum(leakage[component["master"]] for component in spares)
    group_leakage = sum(leakage[kind["master"]] * kind["count"] for kind in kinds)
    groups = len({layout.SPARE_NAME.match(component["name"]).group(1) for component in spares})
    hold_names = [component["name"] for component in spares if HOLD_BUFFER.match(component["name"])]

    print(f"{args.def_file} ({design['name']})")
    print(f"spares: {len(spares)} cells in {groups} groups, {spare_area:.1f} um2, leakage {spare_leakage / 1e3:.2f} nW "
          f"at {args.leakage_corner} ({group_leakage / 1e3:.3f} nW a group)")
    if twin_leakage:
        twin_group = sum(twin_leakage[twins[kind["master"]]] * kind["count"] for kind in kinds)
        print(f"a group of LVT twins would leak {twin_group / 1e3:.3f} nW at {args.leakage_corner.split()[0]}, "
              f"{twin_group / group_leakage:.1f} times as much")
    print("spare cells count as cells and cell area in the shares and never as hold buffers, which are the "
          f"names hold<N> and eco_hold<N> of hold repair; {len(hold_names)} spare names match that pattern")
    rows = [(design["name"], level)]
    if block:
        engine = {label: {key: level[label][key] + copies * block[label][key]
                          for key in ("cells", "slvt", "area", "hold", "hold_area")} for label in level}
        rows.append((f"engine ({copies} x {args.block[0]} + spine)", engine))
    lines = [(f"utilization of {design['name']}, cells and macros over the core",
              f"{level['without']['utilization']:.2f}%", f"{level['with']['utilization']:.2f}%")]
    for name, figures in rows:
        lines.append((f"{name}, cells", f"{figures['without']['cells']:,}", f"{figures['with']['cells']:,}"))
        lines.append((f"{name}, cell area (um2)", f"{figures['without']['area']:,.1f}", f"{figures['with']['area']:,.1f}"))
        for label, part, whole in (("SLVT share of cells", "slvt", "cells"),
                                   ("hold-buffer share of cell area", "hold_area", "area")):
            values = [100.0 * figures[side][part] / figures[side][whole] for side in ("without", "with")]
            lines.append((f"{name}, {label}", f"{values[0]:.2f}%", f"{values[1]:.2f}%"))
    width = max(len(label) for label, _, _ in lines)
    print(f"{'figure':<{width}}  {'without spares':>15}  {'with spares':>15}")
    for label, without, with_spares in lines:
        print(f"{label:<{width}}  {without:>15}  {with_spares:>15}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
