#!/usr/bin/env python3
"""Compare the port arcs of a block's Liberty model with flat timing of its netlist."""

import argparse
import math
import re
import sys
from pathlib import Path

ARC_LIMIT_PS = 5.0
CHECKS = ("setup", "hold", "max", "min")


class ModelError(Exception):
    pass


# liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ModelError(f"cannot read the model at character {position}")
        position = match.end()
        word = match.group()
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word, match.start()
    if position != len(text):
        raise ModelError(f"cannot read the model at character {position}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0
    root = Group("file", [])
    stack = [root]
    while index < len(stream):
        word, at = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise ModelError(f"unbalanced brace at character {at}")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            raise ModelError(f"cannot read the model at character {at}")
        follow = stream[index + 1][0]
        if follow == ":":
            value = []
            index += 2
            while index < len(stream) and stream[index][0] != ";":
                value.append(unquote(stream[index][0]))
                index += 1
            stack[-1].attributes[word] = " ".join(value)
            index += 1
        elif follow == "(":
            args = []
            index += 2
            while index < len(stream) and stream[index][0] != ")":
                if stream[index][0] != ",":
                    args.append(unquote(stream[index][0]))
                index += 1
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
        else:
            raise ModelError(f"unexpected {word!r} at character {at}")
    if len(stack) != 1:
        raise ModelError("the model ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ModelError("the model holds no single library")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Model:
    def __init__(self, path, cell_name):
        self.path = path
        library = parse_liberty(Path(path).read_text())
        cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
        if len(cells) != 1:
            raise ModelError(f"{path} has no cell {cell_name}")
        self.templates = {}
        for template in library.find("lu_table_template"):
            axes = {}
            for number in ("1", "2", "3"):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    continue
                if f"index_{number}" not in template.complex:
                    raise ModelError(f"template {template.args[0]} has no index_{number}")
                axes[number] = (variable, numbers(template.complex[f"index_{number}"][0][0]))
            self.templates[template.args[0]] = axes
        self.buses = {}
        for bus_type in library.find("type"):
            attributes = bus_type.attributes
            self.buses[bus_type.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        self.pins = {}
        self.bus_ranges = {}
        cell = cells[0]
        for bus in cell.find("bus"):
            bus_type = bus.attributes.get("bus_type")
            if bus_type not in self.buses:
                raise ModelError(f"bus {bus.args[0]} has no type")
            self.bus_ranges[bus.args[0]] = self.buses[bus_type]
            for pin in bus.find("pin"):
                self.add_pin(pin, bus.attributes.get("direction"))
        for pin in cell.find("pin"):
            self.add_pin(pin, None)

    def add_pin(self, pin, direction):
        name = pin.args[0]
        direction = pin.attributes.get("direction", direction)
        if direction not in ("input", "output"):
            raise ModelError(f"pin {name} has direction {direction}")
        timings = []
        for timing in pin.find("timing"):
            tables = {}
            for table in timing.groups:
                if table.args and table.args[0] != "scalar" and table.args[0] not in self.templates:
                    raise ModelError(f"pin {name} names no template {table.args[0]}")
                tables[table.kind] = table
            timings.append((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                            timing.attributes.get("sdf_cond"), tables))
        self.pins[name] = {"direction": direction, "clock": pin.attributes.get("clock") == "true",
                           "timings": timings, "group": pin}

    def arcs(self, name):
        """Checks of a port that the model times: setup and hold at inputs, max and min at outputs."""
        pin = self.pins[name]
        found = set()
        for related, kind, _, _ in pin["timings"]:
            if pin["clock"]:
                continue
            if kind.startswith("setup_") or kind.startswith("recovery_"):
                found.add("setup")
            elif kind.startswith("hold_") or kind.startswith("removal_"):
                found.add("hold")
            elif kind in ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"):
                found.update(("max", "min"))
        return found

    def axis_points(self, name, word):
        points = []
        for _, _, _, tables in self.pins[name]["timings"]:
            for table in tables.values():
                if not table.args or table.args[0] == "scalar":
                    continue
                for variable, index in self.templates[table.args[0]].values():
                    if word in variable:
                        points.append(index)
        return points


def port_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def nearest_common(points, wanted):
    """The index value that every table of a pin holds and that lies nearest the wanted value."""
    if not points:
        return None
    common = set(points[0])
    for index in points[1:]:
        common &= set(index)
    if not common:
        return None
    if wanted <= 0:
        return min(common)
    # loads span decades, so nearness is taken as a ratio
    return min((value for value in common if value > 0), key=lambda value: (abs(math.log(value / wanted)), value),
               default=min(common))


# setup

def setup(arguments):
    model = Model(arguments.lib, arguments.cell)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # wrapper netlist
    declarations = []
    connections = []
    scalars = [name for name in model.pins if "[" not in name]
    for bus, (high, low) in sorted(model.bus_ranges.items()):
        direction = model.pins[f"{bus}[{high}]"]["direction"]
        declarations.append(f"  {direction} [{high}:{low}] {bus};")
        connections.append(f"    .{bus}({bus})")
    for name in sorted(scalars):
        declarations.append(f"  {model.pins[name]['direction']} {name};")
        connections.append(f"    .{name}({name})")
    names = sorted(model.bus_ranges) + sorted(scalars)
    wrapper = [f"module {arguments.wrapper} ({', '.join(names)});"] + declarations
    wrapper += [f"  {arguments.cell} u_model (", ",\n".join(connections), "  );", "endmodule", ""]
    (out / "wrapper.v").write_text("\n".join(wrapper))

    # transition and loads at index points of the model's tables
    lines = []
    rows = []
    slews = [index for name in model.pins for index in model.axis_points(name, "transition")]
    transition = nearest_common(slews, arguments.transition)
    if transition is None:
        raise ModelError("no transition is an index point of every table")
    lines.append(f"set_input_transition {transition:g} [all_inputs]")

    # derates of the mode that the model was written in
    # The model's checks carry them and its delay arcs do not, so both
    # sessions take them. A derate on library cells that the session lacks
    # must not fall back to the whole design.
    mode_lines = [text for path in arguments.sdc for text in Path(path).read_text().splitlines()]
    wanted_load = arguments.load
    for text in mode_lines:
        load = re.match(r"\s*set_load\s+(\S+)\s+\[all_outputs\]", text)
        if load and wanted_load is None:
            wanted_load = float(load.group(1))
    if wanted_load is None:
        raise ModelError("no output load is given")
    for text in mode_lines:
        text = text.strip()
        if not text.startswith("set_timing_derate"):
            continue
        objects = re.search(r"\[(get_\w+) ([^\]]*)\]", text)
        if objects:
            query = f"[{objects.group(1)} -quiet {objects.group(2)}]"
            lines.append(f"if {{[llength {query}]}} {{ {text[:objects.start()]}{query}{text[objects.end():]} }}")
        else:
            lines.append(text)
    for name in sorted(model.pins, key=port_key):
        pin = model.pins[name]
        arcs = model.arcs(name)
        load = ""
        if pin["direction"] == "output":
            value = nearest_common(model.axis_points(name, "capacitance"), wanted_load)
            if value is None:
                value = wanted_load
            load = f"{value:g}"
            lines.append(f"set_load {load} [get_ports {{{name}}}]")
        kind = "clock" if pin["clock"] else pin["direction"]
        rows.append("\t".join([name, kind, ",".join(check for check in CHECKS if check in arcs) or "-", load]))
    (out / "conditions.sdc").write_text("\n".join(lines) + "\n")
    (out / "arcs.tsv").write_text(f"transition\t{transition:g}\n" + "\n".join(rows) + "\n")
    print(f"model {arguments.lib}: {len(model.pins)} pins, transition {transition:g} ps")


# compare

def read_arcs(path):
    transition = None
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "transition" and len(fields) == 2:
            transition = fields[1]
        elif len(fields) == 4 and fields[1] in ("input", "output", "clock"):
            ports[fields[0]] = (fields[1], set() if fields[2] == "-" else set(fields[2].split(",")), fields[3])
        else:
            raise ModelError(f"{path}:{number}: unparsed line")
    if transition is None:
        raise ModelError(f"{path} gives no transition")
    return transition, ports


def read_figures(path):
    """Lines of the timing session: port, check, edge, value (or untimed)."""
    figures = {}
    ports = set()
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields == ["end"]:
            ended = True
        elif len(fields) == 2 and fields[0] == "port":
            ports.add(fields[1])
        elif len(fields) == 4 and fields[1] in CHECKS and fields[2] in ("rise", "fall"):
            if fields[3] == "untimed":
                value = None
            else:
                try:
                    value = float(fields[3])
                except ValueError:
                    raise ModelError(f"{path}:{number}: unparsed line") from None
            figures[(fields[0], fields[1], fields[2])] = value
        else:
            raise ModelError(f"{path}:{number}: unparsed line")
    if not ended:
        raise ModelError(f"{path} ends before its last port")
    return ports, figures


def compare(arguments):
    label = arguments.label
    try:
        transition, ports = read_arcs(arguments.arcs)
        model_ports, model = read_figures(arguments.model)
        flat_ports, flat = read_figures(arguments.flat)
    except (OSError, ModelError) as error:
        print(f"FAIL models {label}: {error}")
        return 1

    faults = []
    for name in sorted(set(ports) ^ model_ports, key=port_key):
        faults.append(f"port {name} is in one of the model and its session only")
    for name in sorted(set(ports) - flat_ports, key=port_key):
        faults.append(f"port {name} is missing from the flat design")
    for name in sorted(flat_ports - set(ports), key=port_key):
        faults.append(f"port {name} of the flat design is missing from the model")

    unrepresented = set(arguments.unrepresented)
    for name in sorted(unrepresented - set(ports), key=port_key):
        faults.append(f"port {name}, listed as not represented by the model, is not a port of the model")

    rows = []
    listed = []
    untimed = []
    worst = None
    for name in sorted(ports, key=port_key):
        kind, arcs, load = ports[name]
        if name in unrepresented:
            for check in ("setup", "hold") if kind == "input" else ("max", "min"):
                for edge in ("rise", "fall"):
                    key = (name, check, edge)
                    if key not in model or key not in flat:
                        faults.append(f"{name} {check} {edge}: no figure in the {'model' if key not in model else 'flat'} session")
                        continue
                    model_value, flat_value = model[key], flat[key]
                    if model_value is None and flat_value is None:
                        continue
                    difference = None if model_value is None or flat_value is None else model_value - flat_value
                    listed.append((name, f"{check} {edge}", load, model_value, flat_value, difference))
            continue
        if kind == "clock":
            untimed.append((name, "clock port"))
            continue
        checks = ("setup", "hold") if kind == "input" else ("max", "min")
        timed = False
        for check in checks:
            for edge in ("rise", "fall"):
                key = (name, check, edge)
                model_value = model.get(key)
                flat_value = flat.get(key)
                if key not in model or key not in flat:
                    faults.append(f"{name} {check} {edge}: no figure in the {'model' if key not in model else 'flat'} session")
                    continue
                if model_value is None and flat_value is None:
                    continue
                timed = True
                if model_value is None or flat_value is None:
                    side = "model" if model_value is None else "flat"
                    faults.append(f"{name} {check} {edge}: untimed in the {side} session only")
                    rows.append((name, f"{check} {edge}", load, model_value, flat_value, None))
                    continue
                difference = model_value - flat_value
                rows.append((name, f"{check} {edge}", load, model_value, flat_value, difference))
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, name, f"{check} {edge}")
        if not timed:
            reason = "no arc in the model" if not arcs else "untimed in both sessions"
            untimed.append((name, reason))
        elif not arcs:
            faults.append(f"{name}: timed in the sessions but without an arc in the model")

    over = [row for row in rows if row[5] is not None and abs(row[5]) > arguments.limit]
    for name, arc, _, model_value, flat_value, difference in over:
        faults.append(f"{name} {arc}: model {model_value:.2f} ps, flat {flat_value:.2f} ps, difference {difference:+.2f} ps")

    if worst is None:
        faults.append("no arc was compared")
        summary = "no arc compared"
    else:
        summary = f"worst difference {worst[0]:+.2f} ps at {worst[1]} {worst[2]}"
    verdict = "FAIL" if faults else "PASS"
    line = (f"{verdict} models {label}: {summary}, {len([row for row in rows if row[5] is not None])} arcs, "
            f"{len(over)} over {arguments.limit:g} ps, {len(untimed)} ports without arcs"
            + (f", {len(listed)} arcs not represented" if unrepresented else ""))

    # distribution of the differences
    buckets = [1, 2, 5, 10, 20, 50]
    counts = [0] * (len(buckets) + 1)
    for row in rows:
        if row[5] is None:
            continue
        size = abs(row[5])
        place = next((number for number, edge in enumerate(buckets) if size <= edge), len(buckets))
        counts[place] += 1

    report = []
    if arguments.header:
        report += [Path(arguments.header).read_text().rstrip(), ""]
    report += [line, "",
               f"model: {arguments.lib}",
               f"input transition {transition} ps at every input, load per output as below, "
               f"port delays 0 against the clock port, no derate and no uncertainty",
               "setup and hold are slacks at the input, max and min are arrivals at the output, in ps; "
               "difference is model minus flat", ""]
    report.append("differences")
    low = 0
    for number, edge in enumerate(buckets):
        report.append(f"  {low:>3g} to {edge:>3g} ps  {counts[number]:>6}")
        low = edge
    report.append(f"  over {buckets[-1]:g} ps   {counts[-1]:>6}")
    report.append("")
    if faults:
        report.append("faults")
        report += [f"  {fault}" for fault in faults]
        report.append("")
    def table(table_rows):
        report.append(f"{'port':<24} {'arc':<12} {'load fF':>8} {'model':>10} {'flat':>10} {'difference':>11}")
        for name, arc, load, model_value, flat_value, difference in table_rows:
            text = [f"{value:10.2f}" if value is not None else f"{'untimed':>10}" for value in (model_value, flat_value)]
            report.append(f"{name:<24} {arc:<12} {load or '-':>8} {text[0]} {text[1]} "
                          f"{difference:+11.2f}" if difference is not None else
                          f"{name:<24} {arc:<12} {load or '-':>8} {text[0]} {text[1]} {'-':>11}")
        report.append("")

    table(rows)
    if unrepresented:
        report.append("arcs not represented by the model, listed and not judged")
        report += [f"  {line}" for line in arguments.reason]
        report.append("")
        table(listed)
    report.append("ports without arcs")
    for name, reason in untimed:
        report.append(f"  {name:<24} {reason}")
    Path(arguments.report).write_text("\n".join(report) + "\n")

    print(line)
    for fault in faults[:arguments.faults]:
        print(f"FAIL models {label}: {fault}")
    if len(faults) > arguments.faults:
        print(f"FAIL models {label}: {len(faults) - arguments.faults} more faults in {arguments.report}")
    return 1 if faults else 0


# shift

def shift(arguments):
    text = Path(arguments.lib).read_text()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        raise ModelError(f"{arguments.lib} has no pin {arguments.pin}")
    end = min([place for place in (text.find("\n    pin(", start + 1), text.find("\n    bus(", start + 1)) if place > 0]
              or [len(text)])

    # The model gives each output a late arc and an early one, which carries
    # an sdf_cond. The late one is moved unless the early one is asked for.
    timings = [match.start() for match in re.finditer(r"timing\(\)\s*\{", text[start:end])] + [end - start]
    chosen = None
    for first, last in zip(timings, timings[1:]):
        block = text[start + first:start + last]
        if ("sdf_cond" in block) == arguments.early and re.search(rf"\b{arguments.table}\(", block):
            chosen = (start + first, start + last)
            break
    if chosen is None:
        raise ModelError(f"pin {arguments.pin} has no {'early' if arguments.early else 'late'} {arguments.table} table")
    match = re.compile(rf"\b{arguments.table}\(\w+\)\s*\{{\s*values\(([^)]*)\)", re.S).search(text, *chosen)
    if not match:
        raise ModelError(f"pin {arguments.pin} has no {arguments.table} values")

    def moved(row):
        values = ",".join(f"{float(value) + arguments.add:g}" for value in row.group(1).split(","))
        return f'"{values}"'

    values = re.sub(r'"([^"]*)"', moved, match.group(1))
    Path(arguments.out).write_text(text[:match.start(1)] + values + text[match.end(1):])
    print(f"{arguments.out}: {'early' if arguments.early else 'late'} {arguments.table} of {arguments.pin} "
          f"moved by {arguments.add:+g} ps")


# moved

def report_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[1] in CHECKS and fields[2] in ("rise", "fall"):
            try:
                rows[f"{fields[0]} {fields[1]} {fields[2]}"] = float(fields[6])
            except ValueError:
                continue
    if not rows:
        raise ModelError(f"{path} has no arcs")
    return rows


def moved(arguments):
    """The arc must move by the amount added, and no other arc may cross the limit."""
    before = report_rows(arguments.before)
    after = report_rows(arguments.after)
    if set(before) != set(after):
        raise ModelError("the reports compare different arcs")
    # a delay arc of the model takes the session's cell derate, a check does not
    check = arguments.arc.split()[1]
    derate = 1.0
    if check in ("max", "min") and arguments.conditions:
        side = "late" if check == "max" else "early"
        for text in Path(arguments.conditions).read_text().splitlines():
            found = re.match(rf"set_timing_derate -{side} (\S+) -cell_delay$", text.strip())
            if found:
                derate = float(found.group(1))
    expected = arguments.add * derate
    shift = after[arguments.arc] - before[arguments.arc]
    if abs(shift - expected) > 0.01:
        raise ModelError(f"{arguments.arc} moved by {shift:+.2f} ps, not {expected:+.2f} ps")
    if abs(after[arguments.arc]) <= arguments.limit:
        raise ModelError(f"{arguments.arc} is still within {arguments.limit:g} ps")
    others = [arc for arc in before if arc != arguments.arc and abs(after[arc] - before[arc]) > 0.01]
    if others:
        raise ModelError(f"{len(others)} other arcs moved, first {others[0]}")
    print(f"{arguments.arc}: difference {before[arguments.arc]:+.2f} ps before, {after[arguments.arc]:+.2f} ps after "
          f"({arguments.add:+g} ps at derate {derate:g}), no other arc moved")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("setup")
    command.add_argument("--lib", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--wrapper", default="model_wrapper")
    command.add_argument("--transition", type=float, required=True)
    command.add_argument("--load", type=float, help="wanted output load in fF, else the mode's own")
    command.add_argument("--sdc", nargs="*", default=[])
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--label", required=True)
    command.add_argument("--lib", required=True)
    command.add_argument("--arcs", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--limit", type=float, default=ARC_LIMIT_PS)
    command.add_argument("--header")
    command.add_argument("--faults", type=int, default=10)
    command.add_argument("--unrepresented", action="append", default=[], help="a port whose arcs are listed, not judged")
    command.add_argument("--reason", action="append", default=[], help="a line of the reason, for the report")
    command.add_argument("--report", required=True)
    command = commands.add_parser("shift")
    command.add_argument("--lib", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--add", type=float, required=True)
    command.add_argument("--early", action="store_true")
    command.add_argument("--out", required=True)
    command = commands.add_parser("moved")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--arc", required=True)
    command.add_argument("--add", type=float, required=True)
    command.add_argument("--limit", type=float, default=ARC_LIMIT_PS)
    command.add_argument("--conditions")
    arguments = parser.parse_args()
    try:
        if arguments.command == "setup":
            setup(arguments)
            return 0
        if arguments.command == "shift":
            shift(arguments)
            return 0
        if arguments.command == "moved":
            moved(arguments)
            return 0
        return compare(arguments)
    except (OSError, ModelError, KeyError, ValueError) as error:
        print(f"FAIL models: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
