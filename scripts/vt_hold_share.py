#!/usr/bin/env python3
"""Share of SLVT cells and of hold buffers in a final netlist, per level and for the engine."""

import argparse
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
VT_NAMES = ("SLVT", "LVT", "RVT", "SRAM")

# Hold repair names each buffer it inserts hold<N>, at the top of the level,
# and the ECO stage eco_hold<N>. Every such cell must be one of the kit's
# buffers, or the name does not mark a hold buffer and the count is wrong.
HOLD_BUFFER = re.compile(r"(eco_)?hold\d+$")
BUFFER_CELL = re.compile(r"(BUF|HB)\w*x\w+_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
        if not library:
            raise CheckError(f"no library in {path}")
        vt = next((name for name in VT_NAMES if f"_{name}_" in library.group(1)), None)
        if vt is None:
            raise CheckError(f"no threshold voltage in the library name {library.group(1)}")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", text[start:end], re.M)
            if not area:
                raise CheckError(f"no area for {name} in {path}")
            cells[name] = (vt, float(area.group(1)))
    return cells


def read_instances(path):
    """Returns the module name and (cell, instance) for every instance."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, expected one")
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        raise CheckError(f"no instances in {path}")
    return modules[0], instances


def count_level(instances, cells, skip):
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "not_buffers": []}
    for cell, name in instances:
        if cell in skip:
            continue
        if cell not in cells:
            raise CheckError(f"{cell} of {name} is in no library")
        vt, area = cells[cell]
        figures["cells"] += 1
        figures["area"] += area
        if vt == "SLVT":
            figures["slvt"] += 1
        if HOLD_BUFFER.match(name):
            if not BUFFER_CELL.match(cell):
                figures["not_buffers"].append(f"{name} ({cell})")
            figures["hold"] += 1
            figures["hold_area"] += area
    return figures


def inserted_hold_buffers(paths):
    found = []
    for path in paths:
        with open_text(path) as handle:
            found += re.findall(r"(?:Inserted|eco: inserted) (\d+) hold buffers", handle.read())
    if not found:
        raise CheckError(f"no hold repair count in {' '.join(paths)}")
    return sum(int(number) for number in found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, help="standard-cell Liberty files of every threshold voltage")
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--block", nargs=2, metavar=("MODULE", "NETLIST"),
                        help="final netlist of the hardened block that the top instantiates")
    parser.add_argument("--macro", nargs="*", default=[], help="cells left out, such as memories")
    parser.add_argument("--repair-log", nargs="*", default=[], metavar="LOG",
                        help="layout logs of the top, whose hold repair counts are printed beside the netlist's")
    parser.add_argument("--block-repair-log", nargs="*", default=[], metavar="LOG", help="the same for the block")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of cells, at most")
    parser.add_argument("--max-hold", type=float, default=8.0, help="percent of cell area, below")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        top_name, top_instances = read_instances(args.top)
        rows = []
        inserted = {}
        skip = set(args.macro)
        copies = 0
        if args.block:
            module, path = args.block
            name, instances = read_instances(path)
            if name != module:
                raise CheckError(f"{path} holds {name}, not {module}")
            block = count_level(instances, cells, skip)
            rows.append((module, block))
            if args.block_repair_log:
                inserted[module] = inserted_hold_buffers(args.block_repair_log)
            copies = sum(1 for cell, _ in top_instances if cell == module)
            if copies == 0:
                raise CheckError(f"{args.top} has no instance of {module}")
            skip.add(module)
        spine = count_level(top_instances, cells, skip)
        rows.append((f"{top_name} spine", spine))
        if args.repair_log:
            inserted[f"{top_name} spine"] = inserted_hold_buffers(args.repair_log)
        if args.block:
            engine = {key: spine[key] + copies * block[key] for key in spine if key != "not_buffers"}
            engine["not_buffers"] = []
            rows.append((f"engine ({copies} x {module} + spine)", engine))
    except CheckError as error:
        print(f"FAIL vt and hold share: {error}")
        return 1

    print(f"{'level':<36} {'cells':>8} {'SLVT':>7} {'SLVT %':>7} {'hold':>6} {'hold um2':>9} {'cell um2':>10} {'hold %':>7}")
    for name, figures in rows:
        figures["slvt_pct"] = 100.0 * figures["slvt"] / figures["cells"] if figures["cells"] else 0.0
        figures["hold_pct"] = 100.0 * figures["hold_area"] / figures["area"] if figures["area"] else 0.0
        print(f"{name:<36} {figures['cells']:>8} {figures['slvt']:>7} {figures['slvt_pct']:>7.2f} {figures['hold']:>6} "
              f"{figures['hold_area']:>9.1f} {figures['area']:>10.1f} {figures['hold_pct']:>7.2f}")
    # The logs' count is printed beside the netlist's. The setup repair that
    # runs between the hold repairs rebuilds cones of logic, and the netlist
    # can then hold a few more buffers named hold<N> than the logs report
    # (one more in the 2.0 spine of run layout20-4); the share counts them all.
    for name, count in inserted.items():
        print(f"{name}: hold repair logs report {count} buffers inserted, {dict(rows)[name]['hold']} named hold<N> "
              f"are in the netlist ({dict(rows)[name]['hold'] - count:+d})")

    failed = False
    for name, figures in rows:
        if figures["cells"] == 0:
            print(f"FAIL vt and hold share {name}: no cells")
            failed = True
            continue
        verdict = "PASS" if figures["slvt_pct"] <= args.max_slvt else "FAIL"
        print(f"{verdict} SLVT share {name}: {figures['slvt_pct']:.2f}% of cells (limit {args.max_slvt:g}%)")
        failed |= verdict == "FAIL"
        verdict = "PASS" if figures["hold_pct"] < args.max_hold else "FAIL"
        print(f"{verdict} hold buffer share {name}: {figures['hold_pct']:.2f}% of cell area (limit under {args.max_hold:g}%)")
        failed |= verdict == "FAIL"
    for name, figures in rows:
        if figures["not_buffers"]:
            print(f"FAIL hold buffer share {name}: {len(figures['not_buffers'])} cells named hold<N> are not buffers, "
                  f"first {figures['not_buffers'][0]}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
