#!/usr/bin/env python3
"""Highlight files of the functional clock gates of a final netlist and of each gate's flops, for pictures.

The gates and their flops are found as check-gated-clock finds them
(scripts/gated_clock.py): each clock-gating cell outside the test clock's,
and every flop that its gated clock reaches through buffers. The script
writes gates.txt (the gate instances) and groups_K.txt for K in 1 to
--colors, the flops of the gates in name order dealt out over the colors,
and a table of each gate, its colour and its flop count.
"""

import argparse
import pathlib
import re
import sys

import gated_clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--module", required=True, help="module of the netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--exclude", default=r"^\\?u_test_clock\.", help="gates that are no functional clock gates")
    parser.add_argument("--colors", type=int, default=7, help="highlight colours for the groups")
    parser.add_argument("--out", required=True, help="folder of the files")
    args = parser.parse_args()
    try:
        cells = gated_clock.read_cells(args.lib)
        groups = gated_clock.netlist_groups(args.netlist, args.module, cells, re.compile(args.exclude))
    except gated_clock.CheckError as error:
        print(f"FAIL gate groups: {error}")
        return 1
    if not groups:
        print(f"FAIL gate groups: no functional clock gate in {args.netlist}")
        return 1
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bare = lambda name: name.lstrip("\\").strip()
    colours = [[] for _ in range(args.colors)]
    table = []
    for number, gate in enumerate(sorted(groups, key=bare)):
        flops = sorted({bare(bit.rsplit(".", 1)[0]) for bit in groups[gate]["bits"]})
        colours[number % args.colors].extend(flops)
        table.append(f"{bare(gate)}\t{number % args.colors + 1}\t{len(flops)}")
    (out / "gates.txt").write_text("".join(f"{bare(gate)}\n" for gate in sorted(groups, key=bare)))
    for number, flops in enumerate(colours, 1):
        (out / f"groups_{number}.txt").write_text("".join(f"{flop}\n" for flop in flops))
    (out / "gates.tsv").write_text("# gate\tcolour\tflops\n" + "\n".join(table) + "\n")
    print(f"gate groups {args.netlist}: {len(groups)} gates, {sum(len(c) for c in colours)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
