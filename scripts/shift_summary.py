#!/usr/bin/env python3
"""Table of the final-netlist shift simulation: every chain of the tile alone and of the top."""

import argparse
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"^chain\s+(\d+) length\s+(\d+) inverts (\d) phase (-?\d+) checked\s+(\d+) wrong (\d+)")


def fail(message):
    sys.exit(f"shift summary FAIL: {message}")


def read_log(path, verdict):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if verdict not in lines:
        fail(f"{path} does not end in {verdict}")
    chains = []
    for line in lines:
        match = CHAIN.match(line)
        if match:
            chains.append(tuple(int(value) for value in match.groups()))
        elif line.startswith("chain"):
            fail(f"{path}: cannot read '{line}'")
    if not chains:
        fail(f"{path} reports no chain")
    return chains


def read_chain_clocks(path):
    """Clock group of each spine chain in the top's chain report."""
    clocks = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) >= 5 and fields[0].isdigit():
            clocks[int(fields[0])] = fields[3]
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-log", required=True)
    parser.add_argument("--top-log", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile = read_log(args.tile_log, "SHIFT PASS")
    top = read_log(args.top_log, "SHIFT PASS")
    clocks = read_chain_clocks(args.top_chains)

    rows = []
    for chain, length, inverts, phase, checked, wrong in tile:
        rows.append(("hxe_tile", str(chain), "tile alone", length, phase, checked, wrong))
    per_tile = len(tile)
    for chain, length, inverts, phase, checked, wrong in top:
        if chain in clocks:
            level = "spine" if clocks[chain] == "spine" else f"spine, {clocks[chain]} clock"
        else:
            level = f"u_tile{chain // per_tile} chain {chain % per_tile}"
        rows.append(("hxe_top", str(chain), level, length, phase, checked, wrong))

    lines = []
    if args.header:
        lines += Path(args.header).read_text().strip().splitlines() + [""]
    lines.append("scan shift of every chain on the final netlists, staggered shift phases, random fill")
    lines.append("phase: the core cycle of the six-cycle shift round on which the chain's gate pulses")
    lines.append("")
    lines.append(f"{'netlist':<10}{'chain':>6}  {'part':<24}{'flops':>7}{'phase':>9}{'bits compared':>15}{'wrong bits':>12}")
    for netlist, chain, part, length, phase, checked, wrong in rows:
        shown = str(phase) if phase >= 0 else "reg_clk"
        lines.append(f"{netlist:<10}{chain:>6}  {part:<24}{length:>7}{shown:>9}{checked:>15}{wrong:>12}")
    wrong_total = sum(row[6] for row in rows)
    compared = sum(row[5] for row in rows)
    lines.append("")
    lines.append(f"{len(rows)} chains ({len(tile)} of the tile alone, {len(top)} of the top), "
                 f"{compared} bits compared, {wrong_total} wrong")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    if wrong_total:
        sys.exit(1)


if __name__ == "__main__":
    main()
