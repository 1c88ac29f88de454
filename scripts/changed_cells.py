#!/usr/bin/env python3
"""Cells whose master differs between two DEFs of one layout, by the class they moved to.

Writes one file of instance names for each class of the new master (RVT,
LVT, SLVT or another cell), named PREFIX_<class>.txt, and prints the counts.
A cell that is only in one DEF stops the script, because a Vt or size
change keeps every instance, unless --added lets new cells through
(PREFIX_added.txt).
"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def components(path):
    cells = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if inside else None
        if match:
            cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        sys.exit(f"changed_cells: no components in {path}")
    return cells


def vt_class(master):
    suffix = master.rsplit("_", 1)[-1]
    return VT.get(suffix, "other")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="name patterns left out, such as fill")
    parser.add_argument("--added", action="store_true", help="list cells new in the second DEF")
    args = parser.parse_args()

    before = components(args.before)
    after = components(args.after)
    ignored = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.ignore]
    keep = lambda name: not any(pattern.match(name) for pattern in ignored)
    added = sorted(name for name in set(after) - set(before) if keep(name)) if args.added else []
    only = sorted(name for name in set(before) ^ set(after) if keep(name) and name not in added)
    if only:
        sys.exit(f"changed_cells: {len(only)} cells are in one DEF only, such as {only[0]}")
    groups = {}
    for name, master in after.items():
        if keep(name) and name not in added and before[name] != master:
            groups.setdefault(vt_class(master), []).append(name)
    for group in ("RVT", "LVT", "SLVT", "other"):
        names = sorted(groups.get(group, []))
        Path(f"{args.prefix}_{group}.txt").write_text("".join(f"{name}\n" for name in names))
        print(f"changed_cells: {len(names)} cells now {group}")
    if args.added:
        Path(f"{args.prefix}_added.txt").write_text("".join(f"{name}\n" for name in added))
        print(f"changed_cells: {len(added)} cells added")


if __name__ == "__main__":
    main()
