#!/usr/bin/env python3
"""Every cell of a start layout kept in a later one, in place and master, and every spare on its nets; only fill may go."""

import argparse
import sys

import spare_layout as layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in both DEFs")
    args = parser.parse_args()

    try:
        masters = layout.read_lefs(args.lef)
        start = layout.read_def(args.start_def)
        final = layout.read_def(args.final_def)
        start_pins = layout.read_connections(args.start_def, "spare_")
        final_pins = layout.read_connections(args.final_def, "spare_")
    except (OSError, layout.LayoutError) as error:
        print(f"FAIL spare kept: {error}")
        print("SPARE-KEPT FAIL")
        return 1

    placed = {component["name"]: component for component in final["components"]}
    problems = []
    removed_fill = 0
    kept = 0
    for component in start["components"]:
        later = placed.get(component["name"])
        if later is None:
            master = masters.get(component["master"], {})
            if "SPACER" in (master.get("class") or ""):
                removed_fill += 1
            else:
                problems.append(f"{component['name']} ({component['master']}) is gone")
            continue
        kept += 1
        before = (component["master"], component["x"], component["y"], component["orient"])
        after = (later["master"], later["x"], later["y"], later["orient"])
        if before != after:
            problems.append(f"{component['name']}: {' '.join(map(str, before))} became {' '.join(map(str, after))}")
    spares = 0
    for (name, pin), net in start_pins.items():
        if not layout.SPARE_NAME.match(name):
            continue
        spares += 1
        if final_pins.get((name, pin)) != net:
            problems.append(f"{name}/{pin}: on {final_pins.get((name, pin), 'no net')}, was {net}")
    start_names = {component["name"] for component in start["components"]}
    for (name, pin), net in final_pins.items():
        if name in start_names and (name, pin) not in start_pins:
            problems.append(f"{name}/{pin}: on {net}, was open")
    added = len(placed) - kept

    print(f"{args.final_def} against {args.start_def}: {kept} cells kept, {removed_fill} fill cells removed, "
          f"{added} cells added, {spares} spare pins compared")
    for problem in problems[:20]:
        print(f"FAIL spare kept: {problem}")
    if len(problems) > 20:
        print(f"FAIL spare kept: {len(problems) - 20} more")
    print("SPARE-KEPT FAIL" if problems else "SPARE-KEPT PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
