#!/usr/bin/env python3
"""Clock-gating table of the release: register groups, their load share in
the workload, and what a clock gate on each would save at sign-off's power.

``map`` assigns every flop of the tile and top netlists to an RTL register
group and writes a probe for the top bench, which counts per group the
cycles in which any of its flops changes. ``table`` joins those counts with
the per-instance power of sign-off at both grades and the clock gate's
Liberty.
"""

import argparse
import csv
import gzip
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

PROBE_BITS = 256
BUSY_SHARE = 0.5
GATE_CELL = "ICGx1_ASAP7_75t_R"
ENABLE_CELL = "AND2x2_ASAP7_75t_R"
VDD = 0.7

# Synthesis flattens packed dimensions, so an entry of a packed register
# array with its own load condition is recovered from the flat bit index.
# Entry dimensions run from the outermost, with the entry width last.
PACKED_ENTRIES = {
    "hxe_coef.store_q": ((8, 2, 5), 10),
}

CLOCK_PASS = {"A": "Y"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC)")
SPARE_FLOP = re.compile(r"^spare_g\d+_sdff_\d+$")
FLOP_NAME = re.compile(r"^(?P<path>[A-Za-z_][\w./]*?)(?P<index>(?:\[\d+\])*)\$_(?P<kind>[A-Z0-9]+)(?:_[A-Z0-9]+)*_$")
COPIES = {"tile": [f"u_tile{index}" for index in range(8)], "top": [""]}
LEVEL_MODULE = {"tile": "hxe_tile", "top": "hxe_top"}
LEVEL_NAME = {"tile": "tile", "top": "spine"}
MACRO_CELLS = {"hxe_tile", "fakeregfile_128x64"}

# These registers must see every edge: the synchronizers sample inputs
# that no enable can foresee, and the test clock controller drives the
# existing gates from the free core clock.
FREE_RUNNING = {"hxe_sync_ff": "synchronizer", "hxe_reset_sync": "reset synchronizer",
                "hxe_test_clock": "test clock controller"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    return Path(path)


# RTL


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_rtl(files):
    modules = {}
    for name in files:
        text = strip_comments(need(name).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    design = {}
    for module, body in modules.items():
        instances = {}
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", body, re.M):
            if match.group(1) in modules:
                instances[match.group(2)] = match.group(1)
        registers = set(re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)?<=", body))
        design[module] = {"instances": instances, "registers": registers, "body": body}
    return design


def unpacked_dimensions(body, register):
    match = re.search(r"\b(?:logic|\w+_t)\b\s*(?:\[[^\]]*\]\s*)*\b" + register + r"\b\s*((?:\[[^\]]*\]\s*)*)[;,)=]", body)
    if not match:
        return None
    return len(re.findall(r"\[", match.group(1)))


def resolve(design, level, path):
    module = LEVEL_MODULE[level]
    parts = path.split(".")
    for part in parts[:-1]:
        inner = design[module]["instances"].get(part)
        if inner is None:
            return None, None
        module = inner
    if parts[-1] not in design[module]["registers"]:
        return None, None
    return module, unpacked_dimensions(design[module]["body"], parts[-1])


# netlists


def read_netlist(path):
    text = need(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = [net.strip().lstrip("\\").strip() for net in value.strip("{}").split(",")]
            pins[pin] = [net for net in nets if net]
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def clock_network(cells, roots):
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    buffers = {}
    sinks = {}
    for root in roots:
        pending = [(root, [])]
        while pending:
            net, above = pending.pop()
            if above and not loads.get(net):
                sinks[("port", net)] = (root, above)
            for name, pin in loads.get(net, []):
                cell = cells[name][0]
                if re.match(r"^(BUF|INV|HB)", cell) and pin == "A":
                    buffers[name] = 0
                    pending.append((cells[name][1]["Y"][0], above + [name]))
                elif cell.startswith("ICG") and pin == "CLK":
                    pending.append((cells[name][1]["GCLK"][0], above))
                else:
                    sinks[(name, pin)] = (root, above)
    for root, above in sinks.values():
        for name in above:
            buffers[name] += 1
    return buffers, sinks


def hold_cells(cells, drivers, loads, flop):
    """The cells of a flop's D cone that read its own output, which a gate
    over the flop alone makes redundant."""
    pins = cells[flop][1]
    outputs = set(pins.get("QN", []) + pins.get("Q", []))
    inverters = {}
    for net in outputs:
        for name, pin in loads.get(net, []):
            if cells[name][0].startswith("INV"):
                inverters[cells[name][1]["Y"][0]] = name
    feedback = outputs | set(inverters)
    driver = drivers.get(pins.get("D", [None])[0])
    if driver is None:
        return []
    driver_pins = cells[driver][1]
    used = {net for pin, nets in driver_pins.items() if pin not in OUTPUT_PINS for net in nets}
    if not used & feedback:
        return []
    found = [driver]
    for net, inverter in inverters.items():
        if net in used and all(name == driver for name, _ in loads[net]):
            found.append(inverter)
    return found


def map_level(design, level, netlist_path):
    cells = read_netlist(netlist_path)
    roots = {"tile": ["clk"], "top": ["core_clk", "reg_clk"]}[level]
    buffers, sinks = clock_network(cells, roots)
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    groups = {}
    spares = 0
    for name, (cell, pins) in sorted(cells.items()):
        if not FLOP_CELL.match(cell):
            continue
        if (name, "CLK") not in sinks:
            if SPARE_FLOP.match(name):
                spares += 1
                continue
            fail(f"{netlist_path}: flop {name} is not on a clock tree")
        match = FLOP_NAME.match(name)
        if not match:
            fail(f"{netlist_path}: flop {name} has no RTL register name")
        path = match.group("path").replace("/", ".")
        indices = [int(value) for value in re.findall(r"\d+", match.group("index"))]
        module, unpacked = resolve(design, level, path)
        if module is None:
            fail(f"{netlist_path}: flop {name} maps to no register of the RTL ({path})")
        register = f"{module}.{path.split('.')[-1]}"
        if register in PACKED_ENTRIES:
            dims, width = PACKED_ENTRIES[register]
            if len(indices) != 1:
                fail(f"{netlist_path}: flop {name} does not match the packed store {register}")
            entry_index, bit = divmod(indices[0], width)
            entry = []
            for size in reversed(dims):
                entry_index, position = divmod(entry_index, size)
                entry.insert(0, position)
            if entry_index:
                fail(f"{netlist_path}: flop {name} lies beyond the packed store {register}")
        else:
            if unpacked is None or len(indices) - unpacked not in (0, 1):
                fail(f"{netlist_path}: flop {name} does not match the declaration of {path}")
            entry = indices[:unpacked]
        root, above = sinks[(name, "CLK")]
        key = path + "".join(f"[{index}]" for index in entry)
        group = groups.setdefault(key, {"register": path, "module": module, "entry": entry, "clock": root,
                                        "flops": []})
        if group["clock"] != root:
            fail(f"{netlist_path}: group {key} has flops on {group['clock']} and {root}")
        group["flops"].append({"name": name, "cell": cell, "tree": above, "enable": "E" in match.group("kind"),
                               "hold": hold_cells(cells, drivers, loads, name)})
    for key, group in groups.items():
        if len(group["flops"]) > PROBE_BITS:
            fail(f"{netlist_path}: group {key} has {len(group['flops'])} flops, more than the probe holds")
    return {"groups": groups, "buffers": buffers, "spares": spares,
            "sinks": len(sinks), "netlist": str(netlist_path)}


def unions(groups):
    """Merged gates over the entries of one register, at each depth of its
    entry indices."""
    merged = defaultdict(list)
    for key, group in groups.items():
        entry = group["entry"]
        for depth in range(len(entry)):
            name = group["register"] + "".join(f"[{index}]" for index in entry[:depth])
            merged[name].append(key)
    return {name: sorted(members) for name, members in merged.items() if len(members) > 1}


def write_probe(levels, path):
    bench = "hxe_tb.dut"
    clocks = ["core_clk", "reg_clk"]
    lines = ["module gating_probe;", ""]
    items = []
    for level, data in levels.items():
        for copy in COPIES[level]:
            scope = f"{bench}.{copy}" if copy else bench
            for key, group in sorted(data["groups"].items()):
                expression = f"{scope}.{key}"
                clock = "core_clk" if level == "tile" else group["clock"]
                items.append((level, copy or "-", key, expression, clock))
    merged = []
    for level, data in levels.items():
        for copy in COPIES[level]:
            for name, members in sorted(data["unions"].items()):
                merged.append((level, copy or "-", name, members))
    index = {(level, copy, key): number for number, (level, copy, key, _, _) in enumerate(items)}

    lines += [f"  longint unsigned cycles [{len(clocks)}];",
              f"  longint unsigned changes [{len(items)}];",
              f"  longint unsigned merged_changes [{len(merged)}];",
              f"  logic [{PROBE_BITS - 1}:0] last [{len(items)}];",
              f"  bit changed [{len(items)}];", ""]
    for clock_number, clock in enumerate(clocks):
        lines.append(f"  always @(posedge {bench}.{clock}) begin")
        lines.append(f"    cycles[{clock_number}] <= cycles[{clock_number}] + 1;")
        for number, (level, copy, key, expression, item_clock) in enumerate(items):
            if item_clock != clock:
                continue
            lines.append(f"    changed[{number}] = {PROBE_BITS}'({expression}) !== last[{number}];")
            lines.append(f"    last[{number}] = {PROBE_BITS}'({expression});")
            lines.append(f"    changes[{number}] += changed[{number}];")
        for number, (level, copy, name, members) in enumerate(merged):
            first = items[index[(level, copy, members[0])]]
            if first[4] != clock:
                continue
            terms = " | ".join(f"changed[{index[(level, copy, member)]}]" for member in members)
            lines.append(f"    merged_changes[{number}] += {terms};")
        lines += ["  end", ""]

    lines += ["  final begin", "    int file;", "    string name;",
              '    if (!$value$plusargs("gating_counts=%s", name)) $fatal(1, "gating probe: no +gating_counts");',
              '    file = $fopen(name, "w");',
              '    if (file == 0) $fatal(1, "gating probe: cannot write %s", name);']
    for clock_number, clock in enumerate(clocks):
        lines.append(f'    $fwrite(file, "cycles {clock} %0d\\n", cycles[{clock_number}]);')
    for number, (level, copy, key, _, clock) in enumerate(items):
        lines.append(f'    $fwrite(file, "group {level} {copy} {key} {clock} %0d\\n", changes[{number}]);')
    for number, (level, copy, name, members) in enumerate(merged):
        clock = items[index[(level, copy, members[0])]][4]
        lines.append(f'    $fwrite(file, "merged {level} {copy} {name} {clock} %0d\\n", merged_changes[{number}]);')
    lines += ["    $fclose(file);", "  end", "", "endmodule", "", "bind hxe_tb gating_probe gating_probe ();", ""]
    path.write_text("\n".join(lines))


def command_map(args):
    design = read_rtl(args.rtl)
    for module in LEVEL_MODULE.values():
        if module not in design:
            fail(f"module {module} is not in the RTL")
    levels = {"tile": map_level(design, "tile", args.tile_netlist),
              "top": map_level(design, "top", args.top_netlist)}
    for data in levels.values():
        data["unions"] = unions(data["groups"])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "groups.json").write_text(json.dumps(levels, indent=1, sort_keys=True))
    write_probe(levels, out / "gating_probe.sv")
    for level, data in levels.items():
        flops = sum(len(group["flops"]) for group in data["groups"].values())
        print(f"map {level}: {flops} flops in {len(data['groups'])} groups and {len(data['unions'])} merged gates, "
              f"{data['spares']} spare flops, {len(data['buffers'])} clock buffers")


# Liberty


TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        text = handle.read()
    stream = [(string, punct, word) for string, punct, word in TOKEN.findall(text) if string or punct or word]
    values = [string if string else (punct or word) for string, punct, word in stream]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(values):
        value = values[position]
        if value == "}":
            stack.pop()
            position += 1
        elif values[position + 1] == ":":
            stack[-1].attrs[value] = values[position + 2]
            position += 4 if position + 3 < len(values) and values[position + 3] == ";" else 3
        elif values[position + 1] == "(":
            end = values.index(")", position)
            arguments = [item for item in values[position + 2:end] if item != ","]
            if end + 1 < len(values) and values[end + 1] == "{":
                group = Group(value, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attrs[value] = arguments
                position = end + 2 if end + 1 < len(values) and values[end + 1] == ";" else end + 1
        else:
            fail(f"{path}: cannot read the Liberty near '{value}'")
    cells = {}
    for library in root.groups:
        for cell in library.groups:
            if cell.kind == "cell":
                cells[cell.args[0]] = cell
    return cells


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


def table_value(table, first, second=None):
    """Linear interpolation in a Liberty table, clamped at its edges."""
    if "index_1" not in table.attrs:
        return numbers(table.attrs["values"])[0]
    axis1 = numbers(table.attrs["index_1"])
    grid = numbers(table.attrs["values"])
    axis2 = numbers(table.attrs["index_2"]) if "index_2" in table.attrs else [0.0]

    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        value = min(max(value, axis[0]), axis[-1])
        for number in range(len(axis) - 1):
            if value <= axis[number + 1]:
                return number, number + 1, (value - axis[number]) / (axis[number + 1] - axis[number])
        return len(axis) - 2, len(axis) - 1, 1.0

    low1, high1, weight1 = locate(axis1, first)
    low2, high2, weight2 = locate(axis2, second or 0.0)
    width = len(axis2)

    def at(row, column):
        return grid[row * width + column]

    top = at(low1, low2) * (1 - weight2) + at(low1, high2) * weight2
    bottom = at(high1, low2) * (1 - weight2) + at(high1, high2) * weight2
    return top * (1 - weight1) + bottom * weight1


class State(dict):
    """Pin values of a cell, with set and clear pins (active low) inactive
    unless named."""

    def __missing__(self, pin):
        return 1 if pin.endswith("N") else 0


def when_holds(when, state):
    """Whether a Liberty condition holds in a state of named pins."""
    if when is None:
        return True
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}, State(state)))


def pin_energy(cell, pin_name, state, slew, load=None, related=None):
    """Energy in fJ of one rise and one fall of a pin, summed over both
    supply pins as sign-off's timer sums them, in a given state."""
    total = 0.0
    for pin in cell.groups:
        if pin.kind != "pin" or pin.args[0] != pin_name:
            continue
        for power in pin.groups:
            if power.kind != "internal_power" or power.attrs.get("related_pin") != related:
                continue
            if not when_holds(power.attrs.get("when"), state):
                continue
            for table in power.groups:
                if table.kind in ("rise_power", "fall_power"):
                    total += table_value(table, slew, load)
    return total


def pin_capacitance(cell, pin_name):
    for pin in cell.groups:
        if pin.kind == "pin" and pin.args[0] == pin_name:
            return float(pin.attrs["capacitance"])
    fail(f"{cell.args[0]} has no pin {pin_name}")


def flop_clock_energy(cell, slew):
    """Clock-pin energy per cycle of a scan flop that holds its value in
    functional mode (SE low, D equal to Q), averaged over its states."""
    energies = []
    for data in (0, 1):
        for scan_in in (0, 1):
            state = {"D": data, "SE": 0, "SI": scan_in, "QN": 1 - data}
            energies.append(pin_energy(cell, "CLK", state, slew))
    return sum(energies) / len(energies)


def leakage(cell):
    values = [float(power.attrs["value"]) for power in cell.groups if power.kind == "leakage_power"]
    states = len({power.attrs.get("when") for power in cell.groups if power.kind == "leakage_power"})
    return sum(values) / max(states, 1) * 1e-12


class GateModel:
    def __init__(self, cell, slew):
        self.cell = cell
        self.slew = slew
        self.clock_capacitance = pin_capacitance(cell, "CLK") * 1e-15
        self.leakage_w = leakage(cell)

    def power(self, share, frequency, sink_capacitance_ff):
        """The gate's own power with its enable high in a share of cycles, and
        the load that its clock pin adds to the tree above it."""
        enabled = {"ENA": 1, "SE": 0, "GCLK": 0, "CLK": 0}
        disabled = {"ENA": 0, "SE": 0, "GCLK": 0, "CLK": 0}
        passing = pin_energy(self.cell, "GCLK", enabled, self.slew, sink_capacitance_ff, "CLK") \
            + pin_energy(self.cell, "CLK", enabled, self.slew)
        closed = pin_energy(self.cell, "CLK", disabled, self.slew)
        enable = pin_energy(self.cell, "ENA", {"CLK": 1, "SE": 0, "GCLK": 0}, self.slew) / 2
        per_cycle = share * passing + (1 - share) * closed + 2 * share * enable
        return per_cycle * 1e-15 * frequency + self.leakage_w + self.clock_capacitance * VDD ** 2 * frequency


# table


def read_power(path):
    power = {}
    with open(need(path)) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{line}: line not understood")
            power[row[0]] = (row[1], *(float(value) for value in row[2:]))
    return power


def read_counts(path, levels):
    cycles = {}
    changes = {}
    merged = {}
    for line, text in enumerate(need(path).read_text().splitlines(), 1):
        words = text.split()
        if len(words) == 3 and words[0] == "cycles":
            cycles[words[1]] = int(words[2])
        elif len(words) == 6 and words[0] in ("group", "merged"):
            target = changes if words[0] == "group" else merged
            target[(words[1], words[2], words[3])] = (words[4], int(words[5]))
        else:
            fail(f"{path}:{line}: line not understood: '{text}'")
    for clock in ("core_clk", "reg_clk"):
        if not cycles.get(clock):
            fail(f"{path}: no cycles of {clock}")
    for level, data in levels.items():
        for copy in COPIES[level]:
            for key in data["groups"]:
                if (level, copy or "-", key) not in changes:
                    fail(f"{path}: no count for {level} {copy or '-'} {key}")
            for name in data["unions"]:
                if (level, copy or "-", name) not in merged:
                    fail(f"{path}: no count for merged gate {level} {copy or '-'} {name}")
    return cycles, changes, merged


def share_of(counts, cycles, level, name):
    shares = []
    for copy in COPIES[level]:
        clock, count = counts[(level, copy or "-", name)]
        shares.append(count / cycles[clock])
    return sum(shares) / len(shares), min(shares), max(shares)


def family(name):
    name = re.sub(r"^u_(bank|lane|tile)\d+", r"u_\1*", name)
    return re.sub(r"\[\d+\]", "[i]", name)


def evaluate(args):
    levels = json.loads(need(args.groups).read_text())
    cycles, changes, merged_counts = read_counts(args.counts, levels)
    gate_cells = read_liberty(args.gate_lib)
    if GATE_CELL not in gate_cells:
        fail(f"{args.gate_lib}: no {GATE_CELL}")
    flop_libs = {}
    for path in args.flop_lib:
        flop_libs.update(read_liberty(path))

    grades = {}
    for spec in args.grade:
        grade, level, folder = spec.split("=", 2)
        grades.setdefault(grade, {})[level] = Path(folder)
    results = {}
    for grade, folders in grades.items():
        for level in ("tile", "top"):
            if level not in folders:
                fail(f"grade {grade} has no sign-off run of the {level}")
            folder = folders[level]
            report = json.loads(need(folder / "report.json").read_text())["figures"]
            power = read_power(folder / "power" / "instances.tsv")
            results[(grade, level)] = level_table(levels[level], level, power, report, cycles, changes,
                                                  merged_counts, gate_cells[GATE_CELL], flop_libs)
    return levels, grades, results


def level_table(data, level, power, report, cycles, changes, merged_counts, gate_cell, flop_libs):
    slew = report["clock_slew_ps"]
    frequency = {"core_clk": 1e9 / report["period_ns"], "clk": 1e9 / report["period_ns"],
                 "reg_clk": 1e9 / report.get("period_reg_clk_ns", report["period_ns"])}
    gate = GateModel(gate_cell, slew)

    def cell_power(name):
        if name not in power:
            fail(f"instance {name} of {data['netlist']} is not in sign-off's power table")
        return power[name][1:]

    buffer_share = {}
    buffer_total = 0.0
    for name, count in data["buffers"].items():
        total = cell_power(name)[3]
        buffer_total += total
        buffer_share[name] = total / count

    enables = [row[4] for name, row in power.items() if row[0] == ENABLE_CELL]
    enable_power = statistics.median(enables) if enables else fail(f"no {ENABLE_CELL} in sign-off's power table")

    clock_energy = {}
    rows = {}
    for key, group in data["groups"].items():
        internal = switching = leak = clock_pin = tree = hold = capacitance = 0.0
        scanned = 0
        enable = all(flop["enable"] for flop in group["flops"])
        for flop in group["flops"]:
            values = cell_power(flop["name"])
            internal += values[0]
            switching += values[1]
            leak += values[2]
            cell = flop["cell"]
            if cell not in flop_libs:
                fail(f"flop cell {cell} is in no Liberty given")
            if cell not in clock_energy:
                clock_energy[cell] = flop_clock_energy(flop_libs[cell], slew)
            clock_pin += clock_energy[cell] * 1e-15 * frequency[group["clock"]]
            capacitance += pin_capacitance(flop_libs[cell], "CLK")
            tree += sum(buffer_share[name] for name in flop["tree"])
            hold += sum(cell_power(name)[3] for name in flop["hold"])
            scanned += cell.startswith("SDF")
        share, low, high = share_of(changes, cycles, level, key)
        rows[key] = {"flops": len(group["flops"]), "scanned": scanned, "share": share, "low": low, "high": high,
                     "internal": internal, "switching": switching, "leakage": leak, "clock_pin": min(clock_pin, internal),
                     "tree": tree, "hold": hold, "capacitance": capacitance, "clock": group["clock"],
                     "has_enable": enable}

    def saving(share, clock_pin, tree, hold, capacitance, clock, has_enable):
        cost = gate.power(share, frequency[clock], capacitance) + (0.0 if has_enable else enable_power)
        return (1 - share) * (clock_pin + tree) + hold - cost, cost

    for row in rows.values():
        row["saving"], row["cost"] = saving(row["share"], row["clock_pin"], row["tree"], row["hold"],
                                            row["capacitance"], row["clock"], row["has_enable"])
    merged = {}
    for name, members in data["unions"].items():
        share, low, high = share_of(merged_counts, cycles, level, name)
        parts = [rows[member] for member in members]
        total = {field: sum(part[field] for part in parts)
                 for field in ("flops", "clock_pin", "tree", "hold", "capacitance", "internal", "switching", "leakage")}
        # One gate over several entries keeps the write multiplexers, and its
        # enable is the OR of the entries' load conditions.
        value, cost = saving(share, total["clock_pin"], total["tree"], 0.0, total["capacitance"],
                             parts[0]["clock"], False)
        merged[name] = {**total, "share": share, "low": low, "high": high, "saving": value, "cost": cost,
                        "members": members, "clock": parts[0]["clock"]}
    level_total = sum(values[4] for values in power.values() if values[0] not in MACRO_CELLS)
    return {"rows": rows, "merged": merged, "buffer_total": buffer_total, "buffers": len(data["buffers"]),
            "level_total": level_total, "report_total": (report["power_mw"] - report["macro_power_mw"]) * 1e-3,
            "period_ns": report["period_ns"], "clock_energy": clock_energy,
            "gate_idle": gate.power(0.0, frequency["core_clk"], 10 * 0.6), "enable_power": enable_power}


def worth(row):
    """A gate is kept where it saves at least its own cost again, because the
    cost leaves out the enable's wiring and timing."""
    return row["share"] <= BUSY_SHARE and row["saving"] >= row["cost"]


def choose(data, result):
    """Per register, the gate layout with the largest saving: one gate per
    entry, or one gate over the entries at some depth of the array."""
    registers = defaultdict(list)
    for key, group in data["groups"].items():
        registers[group["register"]].append(key)
    choices = {}
    for register, keys in registers.items():
        rows = result["rows"]
        module = data["groups"][keys[0]]["module"]
        if module in FREE_RUNNING:
            choices[register] = ("ungated", FREE_RUNNING[module], [], 0.0)
            continue
        if max(rows[key]["share"] for key in keys) > BUSY_SHARE and all(rows[key]["share"] > BUSY_SHARE for key in keys):
            choices[register] = ("ungated", "loads in most cycles", [], 0.0)
            continue
        gated = [key for key in keys if worth(rows[key])]
        best = ("per entry" if len(keys) > 1 else "one gate", gated, sum(rows[key]["saving"] for key in gated))
        depths = defaultdict(list)
        for name, merged in result["merged"].items():
            if merged["members"][0] in keys and (name == register or name.startswith(register + "[")):
                depths[name.count("[")].append(name)
        for depth, names in depths.items():
            total = sum(result["merged"][name]["saving"] for name in names)
            if total > best[2] and all(worth(result["merged"][name]) for name in names):
                label = "whole array" if depth == 0 else f"per index {'[i]' * depth}"
                best = (label, names, total)
        if best[2] <= 0 or not best[1]:
            choices[register] = ("ungated", "saving under the gate's cost", [], 0.0)
        else:
            choices[register] = ("gated", best[0], best[1], best[2])
    return choices


def gate_cost(registers, choices, result, keys):
    """Cost of the chosen gates, or of one gate per group where none is kept."""
    chosen = [name for register in registers for name in choices[register][2]]
    if not chosen:
        return sum(result["rows"][key]["cost"] for key in keys)
    return sum((result["merged"].get(name) or result["rows"][name])["cost"] for name in chosen)


def describe(choice, result):
    kind, how, names, _ = choice
    if kind != "gated":
        return f"{kind}, {how}"
    merged = [result["merged"][name] for name in names if name in result["merged"]]
    if merged:
        shares = sorted({f"{row['share']:.4f}" for row in merged})
        gates = f"{len(names)} gate{'s' if len(names) > 1 else ''}"
        return f"{kind}, {how} ({gates}, share {' to '.join([shares[0], shares[-1]][:len(shares)])})"
    new = "" if all(result["rows"][name]["has_enable"] for name in names) else ", new enable"
    return f"{kind}, {how}{new}"


def label(grade):
    return grade.replace("ghz", " GHz")


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def microwatts(value):
    return f"{value * 1e6:.2f}"


def write_table(args, levels, grades, results):
    first, second = sorted(grades, key=lambda grade: -results[(grade, "tile")]["period_ns"])[:2]
    lines = [".. Generated by scripts/gating_table.py (make gating-table) from the release",
             "   netlists, sign-off's power tables and the workload counts. Do not edit.", ""]
    for level in ("tile", "top"):
        base = results[(first, level)]
        lines += [f"{LEVEL_NAME[level].capitalize()} sign-off power at {label(first)}: "
                  f"{milliwatts(base['level_total'])} mW in the instance table and "
                  f"{milliwatts(base['report_total'])} mW in the report, without macros, "
                  f"{base['buffers']} clock buffers {milliwatts(base['buffer_total'])} mW.", ""]
    header = ["level", "group", "groups", "flops", "load share", "shift",
              "internal (uW)", "switching (uW)", "leakage (uW)", "clock pins (uW)", "tree share (uW)",
              "hold muxes (uW)", "gate cost (uW)", f"saving at {label(first)} (uW)", f"saving at {label(second)} (uW)",
              "decision"]
    body = []
    summary = {}
    for level in ("tile", "top"):
        data = levels[level]
        base = results[(first, level)]
        other = results[(second, level)]
        choices = {grade: choose(data, results[(grade, level)]) for grade in (first, second)}
        families = defaultdict(list)
        for key, group in data["groups"].items():
            families[family(key)].append(key)
        for name in sorted(families, key=lambda item: -sum(base["rows"][key]["flops"] for key in families[item])):
            keys = families[name]
            rows = [base["rows"][key] for key in keys]
            registers = sorted({data["groups"][key]["register"] for key in keys})
            decisions = sorted({describe(choices[first][register], base) for register in registers})
            saved = {grade: sum(choices[grade][register][3] for register in registers) for grade in (first, second)}
            flops = sum(row["flops"] for row in rows)
            scanned = sum(row["scanned"] for row in rows)
            shares = [row["share"] for row in rows]
            share = f"{min(shares):.4f}" if max(shares) - min(shares) < 5e-5 else f"{min(shares):.4f} to {max(shares):.4f}"
            decision = "; ".join(decisions)
            body.append([LEVEL_NAME[level], name, str(len(keys)), str(flops), share,
                         "every edge" if scanned == flops else ("not scanned" if scanned == 0 else f"{scanned} scanned"),
                         microwatts(sum(row["internal"] for row in rows)), microwatts(sum(row["switching"] for row in rows)),
                         microwatts(sum(row["leakage"] for row in rows)), microwatts(sum(row["clock_pin"] for row in rows)),
                         microwatts(sum(row["tree"] for row in rows)), microwatts(sum(row["hold"] for row in rows)),
                         microwatts(gate_cost(registers, choices[first], base, keys)),
                         microwatts(saved[first]) if saved[first] else "0", microwatts(saved[second]) if saved[second] else "0",
                         decision])
        for grade in (first, second):
            gated = [(register, choice) for register, choice in choices[grade].items() if choice[0] == "gated"]
            flops = 0
            gates = 0
            for register, choice in gated:
                for name in choice[2]:
                    merged = results[(grade, level)]["merged"].get(name)
                    flops += merged["flops"] if merged else results[(grade, level)]["rows"][name]["flops"]
                    gates += 1
            summary[(level, grade)] = (sum(choice[3] for _, choice in gated), gates, flops)
        del other
    lines += table(header, body)
    lines += ["", "Estimated saving of the recommended gates, per copy of each level.", ""]
    summary_rows = []
    for level in ("tile", "top"):
        for grade in (first, second):
            value, gates, flops = summary[(level, grade)]
            total = results[(grade, level)]["report_total"]
            copies = len(COPIES[level])
            summary_rows.append([LEVEL_NAME[level], label(grade), str(gates), str(flops), milliwatts(value),
                                 f"{100 * value / total:.1f}", milliwatts(value * copies)])
    lines += table(["level", "grade", "gates", "flops under gates", "saving (mW)", "of sign-off power (%)",
                    "saving, all copies (mW)"], summary_rows)
    Path(args.out).write_text("\n".join(lines) + "\n")

    with open(args.tsv, "w") as handle:
        handle.write("\t".join(["level", "group", "kind", "flops", "load_share", "share_min", "share_max", "internal_w",
                                "switching_w", "leakage_w", "clock_pin_w", "tree_w", "hold_w", "cost_w",
                                f"saving_{first}_w", f"saving_{second}_w"]) + "\n")
        for level in ("tile", "top"):
            base = results[(first, level)]
            other = results[(second, level)]
            for kind, source, alternate in (("group", base["rows"], other["rows"]),
                                            ("merged", base["merged"], other["merged"])):
                for name, row in sorted(source.items()):
                    handle.write("\t".join([LEVEL_NAME[level], name, kind, str(row["flops"])]
                                           + [f"{row[field]:.6g}" for field in ("share", "low", "high")]
                                           + [f"{row.get(field, 0.0):.6g}" for field in
                                              ("internal", "switching", "leakage", "clock_pin", "tree", "hold", "cost",
                                               "saving")]
                                           + [f"{alternate[name]['saving']:.6g}"]) + "\n")
    for (level, grade), (value, gates, flops) in sorted(summary.items()):
        print(f"gating {LEVEL_NAME[level]} {grade}: {gates} gates over {flops} flops save {milliwatts(value)} mW")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def command_table(args):
    levels, grades, results = evaluate(args)
    if len(grades) != 2:
        fail(f"two grades are needed, {len(grades)} given")
    for (grade, level), result in results.items():
        if abs(result["level_total"] - result["report_total"]) > 0.001 * result["report_total"]:
            fail(f"{grade} {level}: the instance table sums to {milliwatts(result['level_total'])} mW, "
                 f"the report gives {milliwatts(result['report_total'])} mW without macros")
    write_table(args, levels, grades, results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("map")
    mapping.add_argument("--rtl", nargs="+", required=True)
    mapping.add_argument("--tile-netlist", required=True)
    mapping.add_argument("--top-netlist", required=True)
    mapping.add_argument("--out", required=True)
    tabling = commands.add_parser("table")
    tabling.add_argument("--groups", required=True)
    tabling.add_argument("--counts", required=True)
    tabling.add_argument("--grade", action="append", required=True, help="GRADE=LEVEL=SIGNOFF_FOLDER")
    tabling.add_argument("--gate-lib", required=True)
    tabling.add_argument("--flop-lib", nargs="+", required=True)
    tabling.add_argument("--out", required=True)
    tabling.add_argument("--tsv", required=True)
    args = parser.parse_args()
    try:
        command_map(args) if args.command == "map" else command_table(args)
    except Failure as error:
        print(f"FAIL gating table: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
