#!/usr/bin/env python3
"""Cells of final netlists by function class, as the spare-cell mix is planned from."""

import argparse
import re
import sys

from vt_hold_share import CheckError, read_instances

# first match wins, so AND/OR comes after the AO/OA families and NAND/NOR
CLASSES = [
    ("flops", r"(SDF|DFF|DHL|DLL)"),
    ("inverters", r"(INV|CKINVDC)"),
    ("buffers", r"(BUF|HB\d)"),
    ("NAND/NOR", r"(NAND|NOR)\d"),
    ("AOI/OAI/AO/OA", r"(A2O1A1|O2A1O1|AOI?\d|OAI?\d)"),
    ("AND/OR", r"(AND|OR)\d"),
    ("XOR/XNOR", r"(XOR|XNOR)\d"),
    ("adders/majority", r"(FA|HA|MAJI?)x"),
]
OTHERS = "others"


def classify(cell):
    for name, pattern in CLASSES:
        if re.match(pattern, cell):
            return name
    return OTHERS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "NETLIST"))
    parser.add_argument("--macro", nargs="*", default=[], help="cells left out, such as memories and blocks")
    args = parser.parse_args()

    counts = {}
    others = {}
    for name, path in args.level:
        try:
            _, instances = read_instances(path)
        except CheckError as error:
            print(f"FAIL function mix: {error}")
            return 1
        counts[name] = {label: 0 for label, _ in CLASSES + [(OTHERS, None)]}
        for cell, _ in instances:
            if cell in args.macro:
                continue
            label = classify(cell)
            counts[name][label] += 1
            if label == OTHERS:
                others.setdefault(name, {}).setdefault(re.sub(r"_ASAP7_75t_\w+$", "", cell), 0)
                others[name][re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1

    names = [name for name, _ in args.level]
    print(f"{'class':<16}" + "".join(f" {name:>14} {'%':>6}" for name in names))
    totals = {name: sum(counts[name].values()) for name in names}
    for label, _ in CLASSES + [(OTHERS, None)]:
        print(f"{label:<16}" + "".join(f" {counts[name][label]:>14,} {100.0 * counts[name][label] / totals[name]:>6.1f}"
                                       for name in names))
    print(f"{'total':<16}" + "".join(f" {totals[name]:>14,} {100.0:>6.1f}" for name in names))
    for name in names:
        if name in others:
            listed = ", ".join(f"{cell} {count}" for cell, count in sorted(others[name].items(), key=lambda item: -item[1]))
            print(f"{name} others: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
