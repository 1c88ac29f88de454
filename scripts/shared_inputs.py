#!/usr/bin/env python3
"""Count the cells of a netlist that have one net on two or more input pins."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--list", type=int, default=0, help="examples to print per cell")
    args = parser.parse_args()

    for path in args.netlist:
        text = open(path).read()
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if not modules:
            sys.exit(f"FAIL {path}: no module")
        by_cell = collections.Counter()
        by_pins = collections.Counter()
        examples = collections.defaultdict(list)
        cells = 0
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            cells += 1
            nets = collections.defaultdict(list)
            for pin, net in PIN.findall(body):
                if pin in OUTPUTS or not net or net.startswith("1'b"):
                    continue
                nets[net].append(pin)
            for net, pins in nets.items():
                if len(pins) > 1:
                    by_cell[cell] += 1
                    by_pins[(cell, "+".join(sorted(pins)))] += 1
                    if len(examples[cell]) < args.list:
                        examples[cell].append(f"{name} {net} on {'+'.join(sorted(pins))}")
        if cells == 0:
            sys.exit(f"FAIL {path}: no cell instances read")
        total = sum(by_cell.values())
        print(f"{path}: {total} cells with one net on two or more inputs, of {cells} instances")
        for (cell, pins), count in by_pins.most_common():
            print(f"  {count:6d}  {cell:24s} {pins}")
        for cell, lines in examples.items():
            for line in lines:
                print(f"    {cell}: {line}")


if __name__ == "__main__":
    main()
