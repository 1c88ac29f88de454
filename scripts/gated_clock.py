#!/usr/bin/env python3
"""Clock edges that reach each gated register group, against the cycles in which the group holds its value.

'probe' finds the functional clock gates of an elaborated RTL (JSON netlist
of the elaborator) or of the final netlists, and the flops of each gate's
group, and writes a probe module that counts both in a simulation. 'report'
reads the probe's counts and holds every group to the bound.
"""

import argparse
import collections
import gzip
import json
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


# groups of an elaborated RTL

def rtl_groups(path, exclude):
    """Returns {gate: {"clock": pin, "gated": pin, "enable": pin, "bits": [(signal, bit, width), ...]}}.

    Each flop bit takes the deepest of its names, which is the variable of
    the module that holds the flop rather than a port above it."""
    with open_text(path) as handle:
        try:
            design = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckError(f"cannot read {path}: {error}")
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules")
    module = design["modules"][tops[0]]

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name or "\\" in name:
            continue
        for index, bit in enumerate(net["bits"]):
            names[bit].append((name, index, len(net["bits"])))

    loads = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin, "input") == "input":
                for bit in bits:
                    loads[bit].append((name, cell, pin))

    groups = {}
    for gate, cell in module["cells"].items():
        if not cell["type"].startswith("ICG") or exclude.search(gate):
            continue
        gated = cell["connections"]["GCLK"][0]
        bits = []
        for name, load, pin in loads[gated]:
            if not load["type"].startswith("$") or pin != "CLK" or "Q" not in load["connections"]:
                raise CheckError(f"the gated clock of {gate} reaches {name} ({load['type']}) at {pin}, which is no flop")
            for bit in load["connections"]["Q"]:
                if not names[bit]:
                    raise CheckError(f"a flop of {gate} ({name}) drives no named signal")
                bits.append(max(names[bit], key=lambda entry: (entry[0].count("."), entry[0])))
        if not bits:
            raise CheckError(f"the gated clock of {gate} reaches no flop")
        groups[gate] = {"clock": f"{gate}.CLK", "gated": f"{gate}.GCLK", "enable": f"{gate}.ENA", "bits": bits}
    return groups


def rtl_state(bits, tag):
    """Declarations and the state expression of a group from (signal, bit, width) entries."""
    signals = collections.OrderedDict()
    for name, index, width in bits:
        signals.setdefault((name, width), set()).add(index)
    declarations = []
    parts = []
    for number, ((name, width), indexes) in enumerate(signals.items()):
        # the stream takes unpacked arrays too, whose bits the elaborator counts in one signal
        flat = f"{tag}_part{number}"
        declarations.append(f"  logic [{width - 1}:0] {flat};")
        declarations.append(f"  assign {flat} = {{>>{{`GATED_SCOPE.{name}}}}};")
        if len(indexes) == width:
            parts.append(flat)
        else:
            parts.extend(f"{flat}[{index}]" for index in sorted(indexes, reverse=True))
    return declarations, parts


# groups of the final netlists

def read_cells(paths):
    """Returns {cell: (kind, {pin: direction})}, kind being flop, gate, buffer or logic."""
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
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                kind = "flop"
            elif sum(d == "input" for d in pins.values()) == 1 and sum(d == "output" for d in pins.values()) == 1:
                kind = "buffer"
            else:
                kind = "logic"
            cells[name] = (kind, pins)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def read_module(path, name):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CheckError(f"no module {name} in {path}")
    instances = {}
    aliases = {}
    for statement in body.group(1).split(";"):
        assign = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
        if assign:
            aliases[assign.group(2).strip().lstrip("\\").strip()] = assign.group(1).strip().lstrip("\\").strip()
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise CheckError(f"no instances in module {name} of {path}")
    return instances, aliases


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def netlist_groups(path, module, cells, exclude):
    """Returns {gate: {..., "bits": [flop output pin, ...]}} of one netlist module."""
    instances, aliases = read_module(path, module)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = cells.get(cell, ("logic", {}))[1]
        for pin, net in pins.items():
            if directions.get(pin) == "input":
                loads[net].append((name, cell, pin))
    groups = {}
    for gate, (cell, pins) in instances.items():
        if cells.get(cell, ("logic",))[0] != "gate" or exclude.search(gate):
            continue
        output = [pin for pin, direction in cells[cell][1].items() if direction == "output"][0]
        nets = [pins[output]]
        bits = []
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in aliases:
                nets.append(aliases[net])
            for name, load, pin in loads[net]:
                kind, directions = cells.get(load, ("logic", {}))
                if kind == "buffer":
                    nets.append(instances[name][1][[p for p, d in directions.items() if d == "output"][0]])
                elif kind == "flop":
                    flop_outputs = [p for p, d in directions.items() if d == "output" and p in instances[name][1]]
                    bits.extend(f"{escaped(name)}.{output_pin}" for output_pin in flop_outputs[:1])
                else:
                    raise CheckError(f"the gated clock of {gate} reaches {name} ({load}) at {pin}, which is no flop")
        if not bits:
            raise CheckError(f"the gated clock of {gate} reaches no flop")
        input_pins = {p for p, d in cells[cell][1].items() if d == "input"}
        clock = "CLK" if "CLK" in input_pins else sorted(input_pins)[0]
        enable = "ENA" if "ENA" in input_pins else clock
        groups[escaped(gate)] = {"clock": f"{escaped(gate)}.{clock}", "gated": f"{escaped(gate)}.{output}",
                                 "enable": f"{escaped(gate)}.{enable}", "bits": bits}
    return groups


# probe

def write_probe(groups, scope, path):
    lines = ["// generated by scripts/gated_clock.py", "", f"`define GATED_SCOPE {scope}", "",
             "module hxe_gating_probe;", "",
             "  // +gated_dump=FILE writes each group's state wherever it changed",
             "  int dump = 0;", "",
             "  initial begin",
             "    string path;",
             "    if ($value$plusargs(\"gated_dump=%s\", path)) begin",
             "      dump = $fopen(path, \"w\");",
             "      if (dump == 0) $fatal(1, \"GATED cannot write %s\", path);",
             "    end",
             "  end", ""]
    for number, (gate, group) in enumerate(sorted(groups.items())):
        tag = f"gate{number}"
        if isinstance(group["bits"][0], tuple):
            declarations, parts = rtl_state(group["bits"], tag)
        else:
            declarations, parts = [], [f"`GATED_SCOPE.{bit}" for bit in group["bits"]]
        lines.append(f"  // {gate.strip()}")
        lines += declarations
        lines += [f"  logic [{len(group['bits']) - 1}:0] {tag}_state;",
                  f"  assign {tag}_state = {{{', '.join(parts)}}};",
                  f"  logic [{len(group['bits']) - 1}:0] {tag}_held;",
                  f"  longint {tag}_cycles = 0, {tag}_edges = 0, {tag}_changes = 0, {tag}_idle_edges = 0;",
                  f"  longint {tag}_gated = 0, {tag}_counted = 0, {tag}_unclocked = 0;",
                  f"  clocking {tag}_clock @(posedge `GATED_SCOPE.{group['clock']});",
                  f"    input #1step {tag}_state, {tag}_gated;",
                  "  endclocking",
                  f"  always @(posedge `GATED_SCOPE.{group['gated']}) {tag}_gated++;",
                  f"  always @({tag}_clock) begin",
                  f"    if ({tag}_cycles > 0) begin",
                  f"      if ({tag}_clock.{tag}_gated != {tag}_counted) {tag}_edges++;",
                  f"      if ({tag}_clock.{tag}_state !== {tag}_held) {tag}_changes++;",
                  f"      if ({tag}_clock.{tag}_gated != {tag}_counted && {tag}_clock.{tag}_state === {tag}_held)",
                  f"        {tag}_idle_edges++;",
                  f"      if ({tag}_clock.{tag}_gated == {tag}_counted && {tag}_clock.{tag}_state !== {tag}_held)",
                  f"        {tag}_unclocked++;",
                  "    end",
                  f"    if (dump != 0 && ({tag}_cycles == 0 || {tag}_clock.{tag}_state !== {tag}_held))",
                  f"      $fdisplay(dump, \"{gate.strip()} %0d %b\", {tag}_cycles, {tag}_clock.{tag}_state);",
                  f"    {tag}_held = {tag}_clock.{tag}_state;",
                  f"    {tag}_counted = {tag}_clock.{tag}_gated;",
                  f"    {tag}_cycles++;",
                  "  end",
                  ""]
    # The state and the edge count are both taken before the source edge, so
    # the edges counted between two samples are those that made the second.
    lines.append("  final begin")
    lines.append("    if (dump != 0) $fclose(dump);")
    for number, (gate, group) in enumerate(sorted(groups.items())):
        tag = f"gate{number}"
        lines.append(f'    $display("GATED {gate.strip()} flops {len(group["bits"])} cycles %0d edges %0d changes %0d '
                     f'idle_edges %0d unclocked %0d", {tag}_cycles - 1, {tag}_edges, {tag}_changes, {tag}_idle_edges, '
                     f'{tag}_unclocked);')
    lines += ["  end", "", "endmodule", "", "bind hxe_tb hxe_gating_probe u_gating_probe ();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def probe(args):
    exclude = re.compile(args.exclude)
    if args.rtl_json:
        groups = rtl_groups(args.rtl_json, exclude)
    else:
        cells = read_cells(args.lib)
        groups = netlist_groups(args.netlist, args.top, cells, exclude)
        block = netlist_groups(args.block_netlist, args.block, cells, exclude) if args.block_netlist else {}
        instances, _ = read_module(args.netlist, args.top)
        tiles = sorted(name for name, (cell, _) in instances.items() if cell == args.block)
        if block and not tiles:
            raise CheckError(f"no instance of {args.block} in {args.netlist}")
        for tile in tiles:
            for gate, group in block.items():
                groups[f"{escaped(tile)}.{gate}"] = {key: f"{escaped(tile)}.{value}" if key != "bits" else
                                                     [f"{escaped(tile)}.{bit}" for bit in value]
                                                     for key, value in group.items()}
    if not groups:
        raise CheckError("no functional clock gate found")
    write_probe(groups, args.scope, args.output)
    for gate, group in sorted(groups.items()):
        print(f"gate {gate.strip()}: {len(group['bits'])} flops")
    return 0


# report

def report(args):
    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {args.log}: {error.strerror}")
    counts = {}
    pattern = re.compile(r"GATED (\S+) flops (\d+) cycles (\d+) edges (\d+) changes (\d+) idle_edges (\d+) unclocked (\d+)")
    for line in lines:
        if line.startswith("GATED "):
            match = pattern.fullmatch(line)
            if not match:
                raise CheckError(f"cannot read '{line}' in {args.log}")
            counts[match.group(1)] = [int(value) for value in match.groups()[1:]]
    if not counts:
        raise CheckError(f"no gate counts in {args.log}")
    if args.gates is not None and len(counts) != args.gates:
        raise CheckError(f"{len(counts)} gates counted in {args.log}, {args.gates} expected")

    width = max(len(gate) for gate in counts)
    print(f"{'gate':<{width}} {'flops':>6} {'cycles':>8} {'edges':>8} {'changes':>8} {'held':>8} {'held, clocked':>13} "
          f"{'share':>7} {'unclocked':>9}  verdict")
    failed = []
    for gate, (flops, cycles, edges, changes, idle_edges, unclocked) in sorted(counts.items()):
        held = cycles - changes
        share = idle_edges / held if held else 0.0
        verdict = "PASS" if share <= args.share and cycles > 0 else "FAIL"
        if verdict == "FAIL":
            failed.append(gate)
        print(f"{gate:<{width}} {flops:>6} {cycles:>8} {edges:>8} {changes:>8} {held:>8} {idle_edges:>13} "
              f"{100 * share:>6.2f}% {unclocked:>9}  {verdict}")
    if failed:
        print(f"FAIL gated clock: {len(failed)} of {len(counts)} groups clocked in more than {100 * args.share:g}% "
              f"of their held cycles: {' '.join(failed)}")
        return 1
    worst = max(counts, key=lambda gate: counts[gate][4] / max(counts[gate][1] - counts[gate][3], 1))
    print(f"PASS gated clock: {len(counts)} groups, each clocked in at most {100 * args.share:g}% of its held cycles "
          f"(most {worst})")
    return 0


# group states

def compare_states(args):
    """Compares two state dumps line by line and names the first group that differs."""
    try:
        with open(args.reference) as first, open(args.candidate) as second:
            number = 0
            for one, two in zip(first, second):
                number += 1
                if one != two:
                    gate, cycle = (two if one.split()[:1] == [] else one).split()[:2]
                    other = two.split()[:2] if two.strip() else ["none", "-"]
                    raise CheckError(f"{args.case}: line {number}, group {gate} cycle {cycle} against "
                                     f"{other[0]} cycle {other[1]}")
            rest = first.readline() or second.readline()
            if rest:
                raise CheckError(f"{args.case}: one dump ends at line {number}")
    except OSError as error:
        raise CheckError(f"cannot read a dump: {error.strerror}")
    if number == 0:
        raise CheckError(f"{args.case}: empty dumps")
    print(f"PASS group states {args.case}: {number} changes equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("probe", help="write the probe module")
    source = writer.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl-json", help="JSON netlist of the elaborated, flattened RTL")
    source.add_argument("--netlist", help="final netlist of the top")
    writer.add_argument("--top", default="hxe_top", help="module of the top")
    writer.add_argument("--block-netlist", help="final netlist of the tile")
    writer.add_argument("--block", default="hxe_tile", help="module of the tile")
    writer.add_argument("--lib", nargs="+", default=[], help="Liberty files of the cells, for netlists")
    writer.add_argument("--exclude", default=r"^\\?u_test_clock\.", help="gates that are no functional clock gates")
    writer.add_argument("--scope", default="hxe_tb.dut", help="the top's instance in the bench")
    writer.add_argument("-o", "--output", required=True, help="probe module to write")
    reader = commands.add_parser("report", help="hold the probe's counts to the bound")
    reader.add_argument("--log", required=True, help="simulation log with the probe's counts")
    reader.add_argument("--share", type=float, default=0.02, help="held cycles of a group that are clocked, at most")
    reader.add_argument("--gates", type=int, help="gates that the log must count")
    states = commands.add_parser("states", help="compare the group states of two runs")
    states.add_argument("--case", required=True, help="bench case of the dumps")
    states.add_argument("reference", help="state dump of the reference run")
    states.add_argument("candidate", help="state dump of the run under test")
    args = parser.parse_args()
    try:
        if args.command == "states":
            try:
                return compare_states(args)
            except CheckError as error:
                print(f"FAIL group states {error}")
                return 1
        return probe(args) if args.command == "probe" else report(args)
    except CheckError as error:
        print(f"FAIL gated clock: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
