#!/usr/bin/env python3
"""Scan enable arcs of the tile views that a sign-off configuration reads, and the functional arcs of two views."""

import argparse
import glob
import os
import re
import sys
import tomllib
from pathlib import Path

from model_ports import ModelError, numbers, parse_liberty

SCAN_PINS = ("scan_en", "scan_in", "scan_out")
CONSTRAINTS = ("setup_rising", "hold_rising")


class CheckError(Exception):
    pass


# configuration

def merge(into, data, origin):
    """Included files add up: tables merge, arrays of tables append, and no value may be given twice."""
    for key, value in data.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, origin)
        elif isinstance(into[key], list) and isinstance(value, list) \
                and all(isinstance(item, dict) for item in into[key] + value):
            into[key] = into[key] + value
        else:
            raise CheckError(f"{origin} gives {key} again")


def read_config(path, seen=()):
    if path in seen:
        raise CheckError(f"{path} includes itself")
    try:
        data = tomllib.loads(Path(path).read_text())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    if not isinstance(includes, list) or not all(isinstance(name, str) for name in includes):
        raise CheckError(f"{path}: include is neither a path nor a list of paths")
    config = {}
    for name in includes:
        merge(config, read_config(name, seen + (path,)), name)
    merge(config, data, path)
    return config


def expand(text, config):
    """A configuration path with its [vars] entries and environment variables put in, and its pattern matched."""
    names = config.get("vars", {})

    def value(match):
        name = match.group(1) or match.group(2)
        if name in names:
            return str(names[name])
        if name in os.environ:
            return os.environ[name]
        raise CheckError(f"{text}: ${name} is not set")

    path = re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)
    if "*" in path:
        found = sorted(glob.glob(path))
        if len(found) != 1:
            raise CheckError(f"{text} matches {len(found)} files")
        path = found[0]
    return path


# liberty

def read_cell(path, cell_name):
    try:
        library = parse_liberty(Path(path).read_text())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except ModelError as error:
        raise CheckError(f"{path}: {error}")
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path} gives times in {library.attributes.get('time_unit')}, not 1ps")
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path} has no cell {cell_name}")
    return library, cells[0]


def read_numbers(text, where):
    try:
        return numbers(text)
    except ValueError:
        raise CheckError(f"{where}: unparsed value in {text[:40]!r}") from None


def cell_pins(cell):
    pins = {}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    return pins


def base_name(pin):
    return pin.split("[")[0]


# scan enable arcs

def check_arcs(args):
    label = f"{args.pin} of {args.macro} against {args.clock}"
    try:
        config = read_config(args.config)
        macros = [macro for macro in config.get("macro", []) if macro.get("name") == args.macro]
        if len(macros) != 1:
            raise CheckError(f"{args.config} has {len(macros)} [[macro]] entries named {args.macro}")
        libs = macros[0].get("lib")
        if isinstance(libs, str):
            libs = {"lib": libs}
        if not isinstance(libs, dict) or not libs:
            raise CheckError(f"the [[macro]] {args.macro} of {args.config} names no lib")

        lacking = []
        for corner, text in libs.items():
            if not isinstance(text, str):
                raise CheckError(f"the {corner} lib of the [[macro]] {args.macro} is not a path")
            path = expand(text, config)
            _, cell = read_cell(path, args.macro)
            pins = cell_pins(cell)
            clock = pins.get(args.clock)
            if clock is None or clock.attributes.get("clock") != "true":
                raise CheckError(f"{path}: {args.clock} is not a clock pin of {args.macro}")
            if args.pin not in pins:
                raise CheckError(f"{path} has no pin {args.pin}")
            kinds = [timing.attributes.get("timing_type") for timing in pins[args.pin].find("timing")
                     if timing.attributes.get("related_pin") == args.clock]
            missing = [kind for kind in CONSTRAINTS if kind not in kinds]
            found = ", ".join(f"{kind} {kinds.count(kind)}" for kind in CONSTRAINTS)
            print(f"{corner} {path}: {found}")
            if missing:
                lacking.append(f"{corner} has no {' or '.join(missing)}")
    except CheckError as error:
        print(f"FAIL scan arcs: {label}: {error}")
        return 1

    timed = len(libs) - len(lacking)
    if lacking:
        print(f"FAIL scan arcs: {label} in {timed} of {len(libs)} views of {args.config} ({'; '.join(lacking)})")
        return 1
    print(f"PASS scan arcs: {label} in {timed} of {len(libs)} views of {args.config}")
    return 0


# functional arcs of two views

def arc_tables(library, cell, scan_pins):
    """Every table of every arc that neither ends nor starts on a scan pin, by pin, arc and table."""
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = [read_numbers(template.complex[f"index_{number}"][0][0], template.args[0])
                                       for number in ("1", "2", "3") if f"index_{number}" in template.complex]
    tables = {}
    scan_arcs = 0
    for name, pin in cell_pins(cell).items():
        if base_name(name) in scan_pins:
            scan_arcs += len(pin.find("timing"))
            continue
        seen = {}
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "")
            if base_name(related) in scan_pins:
                scan_arcs += 1
                continue
            arc = (related, timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
            seen[arc] = seen.get(arc, 0) + 1
            for table in timing.groups:
                if "values" not in table.complex:
                    raise CheckError(f"{name} {' '.join(arc)}: {table.kind} has no values")
                template = table.args[0] if table.args else "scalar"
                if template != "scalar" and template not in templates:
                    raise CheckError(f"{name}: {table.kind} names no template {template}")
                where = f"{name} {' '.join(filter(None, arc))} {table.kind}"
                axes = zip("123", templates.get(template, [[], [], []]))
                index = [read_numbers(table.complex[f"index_{number}"][0][0], where)
                         if f"index_{number}" in table.complex else axis for number, axis in axes]
                values = [value for row in table.complex["values"][0] for value in read_numbers(row, where)]
                tables[(name, arc, seen[arc], table.kind)] = (index, values)
    return tables, scan_arcs


def compare_pair(func_path, scan_path, cell_name, scan_pins):
    """Faults, tables compared, the largest difference with its place, and the arcs on scan pins of each view."""
    func_library, func_cell = read_cell(func_path, cell_name)
    scan_library, scan_cell = read_cell(scan_path, cell_name)
    func_pins = {name for name in cell_pins(func_cell) if base_name(name) not in scan_pins}
    scan_view_pins = {name for name in cell_pins(scan_cell) if base_name(name) not in scan_pins}
    func, func_scan_arcs = arc_tables(func_library, func_cell, scan_pins)
    scan, scan_scan_arcs = arc_tables(scan_library, scan_cell, scan_pins)

    faults = []
    for name in sorted(func_pins ^ scan_view_pins):
        faults.append(f"pin {name} is in {func_path if name in func_pins else scan_path} only")
    for key in sorted(set(func) ^ set(scan)):
        name, arc, count, kind = key
        side = func_path if key in func else scan_path
        faults.append(f"{name} {' '.join(filter(None, arc))} #{count} {kind}: in {side} only")

    worst = (0.0, "")
    for key in sorted(set(func) & set(scan)):
        name, arc, count, kind = key
        where = f"{name} {' '.join(filter(None, arc))} #{count} {kind}"
        (func_index, func_values), (scan_index, scan_values) = func[key], scan[key]
        if func_index != scan_index or len(func_values) != len(scan_values):
            faults.append(f"{where}: the tables of {func_path} and {scan_path} have other indices")
            continue
        for func_value, scan_value in zip(func_values, scan_values):
            difference = scan_value - func_value
            if abs(difference) > abs(worst[0]):
                worst = (difference, where)
    return faults, len(set(func) & set(scan)), worst, func_scan_arcs, scan_scan_arcs


def compare(args):
    if len(args.views) % 2:
        print("FAIL functional arcs: the views do not come in pairs of func and scan view")
        return 1
    scan_pins = set(args.scan_pins)
    faults = []
    tables = 0
    worst = (0.0, "")
    for func_path, scan_path in zip(args.views[::2], args.views[1::2]):
        try:
            pair_faults, pair_tables, pair_worst, func_scan_arcs, scan_scan_arcs = \
                compare_pair(func_path, scan_path, args.cell, scan_pins)
        except CheckError as error:
            print(f"FAIL functional arcs: {error}")
            return 1
        print(f"{func_path} against {scan_path}: {pair_tables} tables, largest difference {pair_worst[0]:+.2f} ps"
              f"{' at ' + pair_worst[1] if pair_worst[1] else ''}; "
              f"arcs on scan pins {func_scan_arcs} and {scan_scan_arcs}")
        if abs(pair_worst[0]) > args.limit:
            pair_faults.append(f"{pair_worst[1]}: {scan_path} differs by {pair_worst[0]:+.2f} ps")
        faults += pair_faults
        tables += pair_tables
        if abs(pair_worst[0]) >= abs(worst[0]):
            worst = (pair_worst[0], f"{pair_worst[1]} of {scan_path}" if pair_worst[1] else "")

    for fault in faults[:20]:
        print(fault)
    if len(faults) > 20:
        print(f"and {len(faults) - 20} more")
    pairs = len(args.views) // 2
    figure = (f"{tables} tables in {pairs} pair{'s' if pairs > 1 else ''}, largest difference {worst[0]:+.2f} ps"
              f"{' at ' + worst[1] if worst[1] else ''} (limit {args.limit:.2f} ps)")
    if faults:
        print(f"FAIL functional arcs: {len(faults)} fault{'s' if len(faults) > 1 else ''}, {figure}")
        return 1
    print(f"PASS functional arcs: {figure}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    arcs = commands.add_parser("arcs", help="setup and hold of the scan enable in each view of the block")
    arcs.add_argument("config", help="sign-off configuration of the top")
    arcs.add_argument("--macro", default="hxe_tile")
    arcs.add_argument("--pin", default="scan_en")
    arcs.add_argument("--clock", default="clk")
    arcs.set_defaults(run=check_arcs)

    same = commands.add_parser("compare", help="arcs off the scan pins of a scan view against the func view")
    same.add_argument("views", nargs="+", help="func view, then scan view, of each corner")
    same.add_argument("--cell", default="hxe_tile")
    same.add_argument("--scan-pins", nargs="+", default=list(SCAN_PINS))
    same.add_argument("--limit", type=float, default=0.0, help="largest difference allowed, in ps")
    same.set_defaults(run=compare)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
