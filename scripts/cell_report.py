#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind and threshold voltage.

Usage: cell_report.py NETLIST LIBERTY...
"""

import collections
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    areas = read_areas(argv[2:])
    masters = collections.Counter()
    with open(argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) in areas:
                masters[match.group(1)] += 1

    total = sum(masters.values())
    by_vt = collections.Counter()
    by_kind = collections.Counter()
    area = 0.0
    for master, count in masters.items():
        area += count * areas[master]
        suffix = master.rsplit("_", 1)[-1]
        by_vt[VT.get(suffix, "macro")] += count
        base = master.split("_")[0]
        if base.startswith(("DFF", "SDF")):
            by_kind["flops"] += count
        elif base.startswith("ICG"):
            by_kind["clock gates"] += count
        elif base.startswith(("BUF", "HB")):
            by_kind["buffers"] += count
        elif base.startswith("INV"):
            by_kind["inverters"] += count
        elif base.startswith(("TIE", "TAP", "FILL", "DECAP")):
            by_kind["physical"] += count
        else:
            by_kind["logic"] += count

    print(f"cells {total}")
    print(f"area {area:.2f} um2")
    for vt, count in sorted(by_vt.items()):
        print(f"vt {vt} {count} {100.0 * count / max(total, 1):.1f}%")
    for kind, count in sorted(by_kind.items()):
        print(f"kind {kind} {count}")
    for master, count in masters.most_common(25):
        print(f"master {master} {count}")


if __name__ == "__main__":
    main(sys.argv)
