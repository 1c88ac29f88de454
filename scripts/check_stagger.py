#!/usr/bin/env python3
"""Scan stagger and chain lengths of the final top netlist."""

import argparse
import collections
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_pin_directions(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            heads = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
            for index, head in enumerate(heads):
                stop = heads[index + 1].start() if index + 1 < len(heads) else len(body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[head.end():stop])
                if direction:
                    pins[head.group(1)] = direction.group(1)
            cells[name] = pins
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Returns the instances as {name: (cell, {pin: net})} and the assigns as {net: net}."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        assign = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise CheckError(f"no instances in {path}")
    return instances, aliases


def read_schedule(path):
    """Returns the divider length, the spine's count and {pair: count} of the shift enables."""
    with open_text(path) as handle:
        text = handle.read()
    last = re.search(r"LAST_COUNT\s*=\s*\d*'d(\d+)", text)
    spine = re.search(r"spine_enable\s*<=[^;]*?count_d\s*==\s*\d*'d(\d+)", text)
    pairs = {int(pair): int(count) for pair, count in
             re.findall(r"pair_enable\[(\d+)\]\s*<=[^;]*?count_d\s*==\s*\d*'d(\d+)", text)}
    for variable, low, high in re.findall(
            r"for\s*\(\s*int\s+(\w+)\s*=\s*(\d+)\s*;\s*\1\s*<\s*(\d+)[^)]*\)\s*begin\s*"
            r"pair_enable\[\1\]\s*<=[^;]*?count_d\s*==\s*\d*'\(\s*\1\s*\)", text):
        for pair in range(int(low), int(high)):
            pairs[pair] = pair
    if not last or not spine or not pairs:
        raise CheckError(f"cannot read the shift enables in {path}")
    return int(last.group(1)) + 1, int(spine.group(1)), pairs


def trace_gate(net, drivers, aliases, cells, gate):
    """Follows buffers and inverters back from a net to the clock gate that drives it."""
    seen = []
    while True:
        if net in seen:
            raise CheckError(f"loop on the clock net {net}")
        seen.append(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise CheckError(f"the clock net {net} has no driver")
        name, cell, pins = drivers[net]
        found = gate.match(name)
        if found:
            return int(found.group(1)), seen + [name]
        inputs = [pin for pin, direction in cells[cell].items() if direction == "input" and pin in pins]
        outputs = [pin for pin, direction in cells[cell].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise CheckError(f"the clock net {net} is driven by {name} ({cell}), which is no buffer and no test-clock gate")
        net = pins[inputs[0]]


def read_chains(path):
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:1] != ["chain"] or "flops" not in lines[0].split():
        raise CheckError(f"no chain table in {path}")
    column = lines[0].split().index("flops")
    chains = {}
    for line in lines[1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) <= column or not fields[0].isdigit() or not fields[column].isdigit():
            raise CheckError(f"cannot read the chain line '{line}' in {path}")
        chains[int(fields[0])] = int(fields[column])
    if not chains:
        raise CheckError(f"no chains in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the top's cells")
    parser.add_argument("--rtl", required=True, help="the test clock control")
    parser.add_argument("--block", default="hxe_tile", help="module of the tiles")
    parser.add_argument("--gate", default=r"u_test_clock\.u_gate_pair(\d+)\.", help="instance of pair N's clock gate")
    parser.add_argument("--chains", nargs="+", required=True, metavar="REPORT", help="chain reports of the flow")
    parser.add_argument("--max-tiles", type=int, default=2, help="tiles that shift on one core edge, at most")
    parser.add_argument("--max-flops", type=int, default=800, help="flops in a chain, at most")
    args = parser.parse_args()

    try:
        period, spine_count, pair_counts = read_schedule(args.rtl)
        cells = read_pin_directions(args.lib)
        instances, aliases = read_netlist(args.netlist)
        drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, direction in cells.get(cell, {}).items():
                if direction == "output" and pins.get(pin):
                    drivers[pins[pin]] = (name, cell, pins)
        tiles = sorted((name for name, (cell, _) in instances.items() if cell == args.block),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not tiles:
            raise CheckError(f"no instance of {args.block} in {args.netlist}")
        gate = re.compile(args.gate)
        pairs = {}
        for tile in tiles:
            clock = instances[tile][1].get("clk")
            if not clock:
                raise CheckError(f"{tile} has no clk connection")
            pair, path = trace_gate(clock, drivers, aliases, cells, gate)
            if pair not in pair_counts:
                raise CheckError(f"{tile} is clocked by pair {pair}, which has no shift enable in {args.rtl}")
            pairs[tile] = pair
            print(f"{tile:<10} pair {pair}  count {pair_counts[pair]}  clock {' < '.join(path)}")
        chains = {path: read_chains(path) for path in args.chains}
    except CheckError as error:
        print(f"FAIL stagger and chains: {error}")
        return 1

    failed = False
    edges = collections.defaultdict(list)
    for tile, pair in pairs.items():
        edges[pair_counts[pair]].append(tile)
    for count in range(period):
        print(f"count {count}: {'spine, ' if count == spine_count else ''}{len(edges[count])} tiles {' '.join(edges[count])}")
    busiest = max(len(edges[count]) for count in range(period))
    worst = [count for count in range(period) if len(edges[count]) == busiest]
    verdict = "PASS" if busiest <= args.max_tiles else "FAIL"
    print(f"{verdict} stagger: at most {busiest} tiles shift on one core edge, at count {' '.join(map(str, worst))} "
          f"of {period} (limit {args.max_tiles})")
    failed |= verdict == "FAIL"

    for path, lengths in chains.items():
        longest = max(lengths, key=lambda chain: lengths[chain])
        over = [chain for chain, flops in sorted(lengths.items()) if flops > args.max_flops]
        verdict = "FAIL" if over else "PASS"
        note = f", over the limit: {' '.join(map(str, over))}" if over else ""
        print(f"{verdict} chains {path}: {len(lengths)} chains, longest {lengths[longest]} flops (chain {longest}) "
              f"(limit {args.max_flops}){note}")
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
