#!/usr/bin/env python3
"""Power report of Nagaswaram-HXE from the power sessions of the layout tool.

``report`` reads the result files of scripts/power_report.tcl for one
release (tile and top, one file per corner), the release's sign-off reports
if there are any and the SRAM budget, and writes the report and a JSON of
every figure. ``compare`` puts two releases side by side.
"""

import argparse
import gzip
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift", "capture")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
ROWS = ("clock", "registers", "combinational", "sram")
ROW_NAMES = {"clock": "clock network", "registers": "registers", "combinational": "combinational logic",
             "sram": "SRAM view (macro)", "budget": "SRAM budget", "total": "total"}
COLUMNS = ("internal", "switching", "leakage", "total")
ANNOTATED = ("user", "clock", "constant")
VT_CLASSES = ("RVT", "LVT", "SLVT")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def milliwatts(values):
    return [1e3 * value for value in values]


def add(*rows):
    return [sum(column) for column in zip(*rows)]


# result files of the power sessions

def parse_power_table(lines, where):
    """Groups of one report_power text table, in W."""
    patterns = [
        re.compile(r"Group\s+Internal\s+Switching\s+Leakage\s+Total"),
        re.compile(r"Power\s+Power\s+Power\s+Power \(Watts\)"),
        re.compile(r"-+"),
    ]
    row = re.compile(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%")
    shares = re.compile(r"\S+%\s+\S+%\s+\S+%")
    groups = {}
    expected = [*patterns, *[row] * 5, patterns[2], row, shares]
    if len(lines) != len(expected):
        fail(f"{where}: the power table has {len(lines)} lines, not {len(expected)}")
    for (line_number, line), pattern in zip(lines, expected):
        match = pattern.fullmatch(line.strip())
        if not match:
            fail(f"{where}:{line_number}: line not understood: {line!r}")
        if pattern is row:
            name = match.group(1)
            if name not in GROUPS or name in groups:
                fail(f"{where}:{line_number}: unknown or repeated group {name}")
            groups[name] = [number(value, f"{where}:{line_number}") for value in match.group(2, 3, 4, 5)]
            number(match.group(6), f"{where}:{line_number}")
    if set(groups) != set(GROUPS):
        fail(f"{where}: the power table lacks {sorted(set(GROUPS) - set(groups))}")
    return groups


def parse_session(path):
    where = str(path)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    session = {"file": where, "libraries": {"cells": [], "macro": []}, "modes": {}}
    copy = None
    table = None
    for index, line in enumerate(lines, 1):
        words = line.split()
        here = f"{where}:{index}"
        if table is not None:
            if line == "end report_power":
                copy["groups"] = parse_power_table(table, where)
                table = None
            else:
                table.append((index, line))
            continue
        if not words:
            fail(f"{here}: empty line")
        key = words[0]
        if key == "level" and len(words) == 2 and "level" not in session:
            session["level"] = words[1]
        elif key == "corner" and len(words) == 2 and "corner" not in session:
            session["corner"] = words[1]
        elif key == "library" and len(words) == 3 and words[1] in ("cells", "macro"):
            session["libraries"][words[1]].append(words[2])
        elif key == "layout" and len(words) == 2:
            session["layout"] = words[1]
        elif key == "parasitics" and len(words) == 3 and words[1] == "given":
            session["parasitics"] = {"kind": "given", "file": words[2]}
        elif key == "parasitics" and len(words) == 4 and words[1] == "extracted":
            session["parasitics"] = {"kind": "extracted", "rules": words[2], "file": words[3]}
        elif key == "mode" and copy is None:
            match = re.fullmatch(r"mode (\w+) copy (\d+) rate (\S+) scale (\S+) activity (\S+) constraints (\S+)", line)
            if not match:
                fail(f"{here}: line not understood: {line!r}")
            copy = {"mode": match.group(1), "copy": int(match.group(2)), "rate": number(match.group(3), here),
                    "scale": number(match.group(4), here), "activity": match.group(5), "constraints": match.group(6),
                    "macros": [], "classes": {}}
        elif copy is None:
            fail(f"{here}: line not understood: {line!r}")
        elif key == "clocks":
            match = re.fullmatch(r"clocks removed \{([^}]*)\} scaled \{([^}]*)\}", line)
            if not match:
                fail(f"{here}: line not understood: {line!r}")
            copy["removed"] = match.group(1).split()
            copy["scaled"] = match.group(2).split()
        elif key == "periods_ns" and len(words) % 2 == 1 and len(words) > 1:
            copy["periods_ns"] = {name: number(value, here) for name, value in zip(words[1::2], words[2::2])}
        elif key == "pins" and len(words) >= 3 and words[2] == "origins" and len(words) % 2 == 1:
            copy["pins"] = int(words[1])
            copy["origins"] = {name: int(count) for name, count in zip(words[3::2], words[4::2])}
        elif key == "report_power" and len(words) == 1:
            table = []
        elif key == "macro" and len(words) == 7:
            copy["macros"].append({"instance": words[1], "cell": words[2],
                                   "power": [number(value, here) for value in words[3:]]})
        elif key == "class" and len(words) == 11 and words[2] == "cells" and words[4] == "area" and words[6] == "power":
            copy["classes"][words[1]] = {"cells": int(words[3]), "area": number(words[5], here),
                                         "power": [number(value, here) for value in words[7:]]}
        elif key == "end" and len(words) == 2 and words[1] == "mode":
            missing = [name for name in ("pins", "groups", "removed", "periods_ns") if name not in copy]
            if missing:
                fail(f"{here}: mode {copy['mode']} copy {copy['copy']} lacks {', '.join(missing)}")
            session["modes"].setdefault(copy["mode"], []).append(copy)
            copy = None
        else:
            fail(f"{here}: line not understood: {line!r}")
    if table is not None or copy is not None:
        fail(f"{where}: ends inside a mode")
    for name in ("level", "corner", "layout", "parasitics"):
        if name not in session:
            fail(f"{where}: no {name} line")
    if not session["libraries"]["cells"]:
        fail(f"{where}: no cell library")
    return session


def liberty_condition(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    found = {}
    try:
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)\s*;", line)
                if match:
                    found.setdefault(match.group(1), float(match.group(2)))
                if len(found) == 2 or re.match(r"\s*cell\s*\(", line):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(found) != 2:
        fail(f"{path} states no nom_voltage and nom_temperature")
    return found["nom_voltage"], found["nom_temperature"]


def corner_condition(session):
    conditions = {liberty_condition(path) for path in session["libraries"]["cells"]}
    if len(conditions) != 1:
        fail(f"{session['file']}: the cell libraries of corner {session['corner']} state {sorted(conditions)}")
    voltage, temperature = conditions.pop()
    views = {}
    for path in session["libraries"]["macro"]:
        views[path] = liberty_condition(path)
    return {"voltage": voltage, "temperature": temperature,
            "name": f"{session['corner']} {voltage:.2f} V {temperature:g} C",
            "macro_views": {path: {"voltage": v, "temperature": t} for path, (v, t) in views.items()}}


# figures

def check_copy(copy, where, min_share):
    groups = copy["groups"]
    if groups["Pad"][3] != 0.0:
        fail(f"{where}: {copy['mode']} reports pad power, which the report has no row for")
    parts = add(*(groups[name] for name in ("Sequential", "Combinational", "Clock", "Macro")))
    if not math.isclose(parts[3], groups["Total"][3], rel_tol=1e-4, abs_tol=1e-12):
        fail(f"{where}: {copy['mode']} groups add up to {parts[3]} W, not the total {groups['Total'][3]} W")
    annotated = sum(copy["origins"].get(name, 0) for name in ANNOTATED)
    share = 100.0 * annotated / copy["pins"] if copy["pins"] else 0.0
    copy["annotated_pct"] = share
    if share < min_share:
        fail(f"{where}: activity of mode {copy['mode']} copy {copy['copy']} ({copy['activity']}) reaches "
             f"{share:.1f}% of {copy['pins']} pins (at least {min_share:g}%)")


def group_rows(copy):
    groups = {name: milliwatts(values) for name, values in copy["groups"].items()}
    return {"clock": groups["Clock"], "registers": groups["Sequential"], "combinational": groups["Combinational"],
            "sram": groups["Macro"], "total": groups["Total"]}


def split_macros(copy, where, tile_cell, sram_cell):
    tiles = [0.0] * 4
    srams = [0.0] * 4
    counts = {tile_cell: 0, sram_cell: 0}
    for macro in copy["macros"]:
        if macro["cell"] not in counts:
            fail(f"{where}: macro {macro['instance']} is a {macro['cell']}, neither {tile_cell} nor {sram_cell}")
        counts[macro["cell"]] += 1
        if macro["cell"] == tile_cell:
            tiles = add(tiles, milliwatts(macro["power"]))
        else:
            srams = add(srams, milliwatts(macro["power"]))
    group = 1e3 * copy["groups"]["Macro"][3]
    if not math.isclose(tiles[3] + srams[3], group, rel_tol=1e-3, abs_tol=1e-9):
        fail(f"{where}: the macro instances add up to {tiles[3] + srams[3]:.6f} mW, not the Macro group {group:.6f} mW")
    return tiles, srams, counts


def build(args):
    sessions = [parse_session(path) for path in args.session]
    by_key = {}
    for session in sessions:
        key = (session["level"], session["corner"])
        if key in by_key:
            fail(f"two result files for {key[0]} at {key[1]}")
        by_key[key] = session
    for level in ("tile", "top"):
        for corner in args.corners:
            if (level, corner) not in by_key:
                fail(f"no result file for the {level} at corner {corner}")
            session = by_key[(level, corner)]
            wanted = MODES if corner == args.typical else ("func",)
            missing = [mode for mode in wanted if mode not in session["modes"]]
            if missing:
                fail(f"{session['file']}: no {', '.join(missing)} mode")
            for copies in session["modes"].values():
                for copy in copies:
                    check_copy(copy, session["file"], args.min_annotated)
            for copy in session["modes"]["func"]:
                fastest = 1000.0 * min(copy["periods_ns"].values())
                if abs(fastest - args.period_ps) > 0.01:
                    fail(f"{session['file']}: the fastest func clock has a period of {fastest:.2f} ps, "
                         f"not the {args.period_ps:g} ps of {args.clock}")

    limits = tomllib.loads(Path(args.limits).read_text())
    sram_mw = limits.get("power", {}).get("macro_mw", {}).get(args.sram_cell)
    if sram_mw is None:
        fail(f"{args.limits} gives no power.macro_mw.{args.sram_cell}")

    typical_tile = by_key[("tile", args.typical)]
    typical_top = by_key[("top", args.typical)]
    result = {"release": args.release, "clock": args.clock, "period_ps": args.period_ps, "shift_clock": args.shift_clock,
              "typical": args.typical, "corners": {}, "levels": {},
              "sram": {"cell": args.sram_cell, "budget_mw_each": sram_mw, "budget_source": args.limits}}

    # instances of the top
    _, _, counts = split_macros(typical_top["modes"]["func"][0], typical_top["file"], args.tile_cell, args.sram_cell)
    tiles, srams = counts[args.tile_cell], counts[args.sram_cell]
    if not tiles or not srams:
        fail(f"{typical_top['file']}: the top holds {tiles} {args.tile_cell} and {srams} {args.sram_cell}")
    result["tiles"] = tiles
    result["srams"] = srams
    budget = srams * sram_mw

    # modes at the typical corner
    levels = {"tile": {}, "spine": {}, "sram": {}, "engine": {}}
    for mode in MODES:
        tile_copies = typical_tile["modes"][mode]
        top_copy = typical_top["modes"][mode]
        if len(top_copy) != 1:
            fail(f"{typical_top['file']}: {len(top_copy)} activity files for mode {mode}, not one")
        top_copy = top_copy[0]
        if mode == "func":
            if len(tile_copies) != 1:
                fail(f"{typical_tile['file']}: {len(tile_copies)} activity files for mode func, not one")
            tile_rows = [group_rows(tile_copies[0])] * tiles
        else:
            if len(tile_copies) != tiles:
                fail(f"{typical_tile['file']}: {len(tile_copies)} activity files for mode {mode}, "
                     f"one for each of the {tiles} tile instances needed")
            tile_rows = [group_rows(copy) for copy in tile_copies]
        for rows in tile_rows:
            if rows["sram"][3] != 0.0:
                fail(f"{typical_tile['file']}: the tile reports macro power")

        spine_groups = group_rows(top_copy)
        tile_views, sram_view, _ = split_macros(top_copy, typical_top["file"], args.tile_cell, args.sram_cell)
        spine = {name: spine_groups[name] for name in ("clock", "registers", "combinational")}
        spine["sram"] = [0.0] * 4
        spine["total"] = add(spine["clock"], spine["registers"], spine["combinational"])

        busiest = max(range(len(tile_rows)), key=lambda index: tile_rows[index]["total"][3])
        levels["tile"][mode] = {
            "rows": tile_rows[busiest], "copy": busiest if mode != "func" else None,
            "copies": [rows["total"][3] for rows in tile_rows] if mode != "func" else None,
            "activity": [copy["activity"] for copy in tile_copies],
            "annotated_pct": [copy["annotated_pct"] for copy in tile_copies],
            "rate": tile_copies[0]["rate"], "scale": tile_copies[0]["scale"], "scaled": tile_copies[0]["scaled"],
            "removed": tile_copies[0]["removed"],
            "constraints": tile_copies[0]["constraints"]}
        levels["spine"][mode] = {
            "rows": spine, "tile_views_in_top": tile_views, "activity": [top_copy["activity"]],
            "annotated_pct": [top_copy["annotated_pct"]], "rate": top_copy["rate"], "scale": top_copy["scale"],
            "scaled": top_copy["scaled"],
            "removed": top_copy["removed"], "constraints": top_copy["constraints"]}
        levels["sram"][mode] = {"rows": {"sram": sram_view, "budget": budget, "total": sram_view[3] + budget}}
        engine = {name: add(spine[name], *(rows[name] for rows in tile_rows)) for name in ("clock", "registers", "combinational")}
        engine["sram"] = sram_view
        engine["budget"] = budget
        engine["total"] = add(engine["clock"], engine["registers"], engine["combinational"], sram_view)
        engine["total"][3] += budget
        levels["engine"][mode] = {"rows": engine}
    result["levels"] = levels

    # leakage and Vt classes at each corner
    leakage = {}
    vt = {"tile": {}, "spine": {}}
    for corner in args.corners:
        tile_session = by_key[("tile", corner)]
        top_session = by_key[("top", corner)]
        condition = corner_condition(tile_session)
        top_condition = corner_condition(top_session)
        if (condition["voltage"], condition["temperature"]) != (top_condition["voltage"], top_condition["temperature"]):
            fail(f"corner {corner}: the tile's and the top's cell libraries state different conditions")
        condition["macro_views"].update(top_condition["macro_views"])
        result["corners"][corner] = condition
        tile_func = tile_session["modes"]["func"][0]
        top_func = top_session["modes"]["func"][0]
        tile_leak = 1e3 * tile_func["groups"]["Total"][2]
        spine_leak = 1e3 * sum(top_func["groups"][name][2] for name in ("Sequential", "Combinational", "Clock"))
        _, sram_view, _ = split_macros(top_func, top_session["file"], args.tile_cell, args.sram_cell)
        leakage[corner] = {"tile": tile_leak, "spine": spine_leak, "sram_view": sram_view[2],
                           "engine": spine_leak + tiles * tile_leak + sram_view[2]}
        for level, copy in (("tile", tile_func), ("spine", top_func)):
            for name in (*VT_CLASSES, "physical"):
                if name not in copy["classes"]:
                    fail(f"{tile_session['file'] if level == 'tile' else top_session['file']}: no class {name}")
                entry = vt[level].setdefault(name, {"cells": copy["classes"][name]["cells"],
                                                    "area_um2": copy["classes"][name]["area"], "leakage_mw": {}})
                if entry["cells"] != copy["classes"][name]["cells"]:
                    fail(f"{level}: class {name} has {entry['cells']} cells at one corner and "
                         f"{copy['classes'][name]['cells']} at {corner}")
                entry["leakage_mw"][corner] = 1e3 * copy["classes"][name]["power"][2]
    result["leakage_mw"] = leakage
    result["vt_mix"] = vt

    # sessions
    result["inputs"] = {
        level: {"layout": by_key[(level, args.typical)]["layout"],
                "parasitics": by_key[(level, args.typical)]["parasitics"],
                "files": [session["file"] for key, session in sorted(by_key.items()) if key[0] == level]}
        for level in ("tile", "top")}

    # sign-off
    result["signoff"] = compare_signoff(args, result) if args.signoff else None
    return result


def compare_signoff(args, result):
    figures = {}
    for design in (args.tile_design, args.top_design):
        path = Path(args.signoff) / f"{design}{args.signoff_suffix}" / "report.json"
        try:
            figures[design] = json.loads(path.read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the figures of {path}: {error}")
    tile = result["levels"]["tile"]["func"]["rows"]
    spine_mode = result["levels"]["spine"]["func"]
    spine = spine_mode["rows"]
    sram = result["levels"]["sram"]["func"]["rows"]
    engine = result["levels"]["engine"]["func"]["rows"]
    top_cells = add(spine["total"], sram["sram"])
    tiles = result["tiles"]
    rows = [
        (args.tile_design, "power_mw", tile["total"][3], "tile total"),
        (args.tile_design, "internal_power_mw", tile["total"][0], "tile internal"),
        (args.tile_design, "switching_power_mw", tile["total"][1], "tile switching"),
        (args.tile_design, "leakage_power_mw", tile["total"][2], "tile leakage"),
        (args.tile_design, "clock_power_mw", tile["clock"][3], "tile clock network"),
        (args.tile_design, "sequential_power_mw", tile["registers"][3], "tile registers"),
        (args.tile_design, "combinational_power_mw", tile["combinational"][3], "tile combinational logic"),
        (args.tile_design, "macro_power_mw", tile["sram"][3], "tile macros"),
        (args.top_design, "power_mw", engine["total"][3], "engine total"),
        (args.top_design, "internal_power_mw", top_cells[0], "spine and SRAM views, internal"),
        (args.top_design, "switching_power_mw", top_cells[1], "spine and SRAM views, switching"),
        (args.top_design, "leakage_power_mw", top_cells[2], "spine and SRAM views, leakage"),
        (args.top_design, "clock_power_mw", spine["clock"][3], "spine clock network"),
        (args.top_design, "sequential_power_mw", spine["registers"][3], "spine registers"),
        (args.top_design, "combinational_power_mw", spine["combinational"][3], "spine combinational logic"),
        (args.top_design, "macro_power_mw", tiles * tile["total"][3] + sram["total"],
         f"{tiles} tiles, SRAM views and budget"),
    ]
    compared = []
    for design, name, script, meaning in rows:
        if name not in figures[design]:
            fail(f"{args.signoff}/{design}{args.signoff_suffix}/report.json has no figure {name}")
        signoff = figures[design][name]
        difference = 100.0 * (script - signoff) / signoff if signoff else (0.0 if script == 0 else math.inf)
        compared.append({"design": design, "figure": name, "meaning": meaning, "signoff_mw": signoff,
                         "script_mw": script, "difference_pct": difference,
                         "over_tolerance": abs(difference) > args.tolerance})
    return {"folder": args.signoff, "suffix": args.signoff_suffix, "tolerance_pct": args.tolerance, "figures": compared}


# text

def table(header, rows, widths):
    lines = []
    for row in [header, *rows]:
        cells = [f"{cell:<{widths[0]}}" if index == 0 else f"{cell:>{width}}"
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def mw(value):
    return f"{value:.3f}"


def write_report(args, result, header):
    levels = result["levels"]
    typical = result["corners"][args.typical]
    tiles, srams = result["tiles"], result["srams"]
    lines = header.rstrip("\n").splitlines()

    uses = {}
    for level, design in (("tile", args.tile_design), ("spine", args.top_design)):
        for mode in MODES:
            paths = levels[level][mode]["activity"]
            for index, path in enumerate(paths):
                copy = f" copy {index}" if len(paths) > 1 else ""
                uses.setdefault(path, [f"{design}{copy}", []])[1].append(mode)
    for path, (user, modes) in uses.items():
        lines.append(f"activity: {user} {', '.join(modes)}: {path} (sha256 {sha256(path)[:16]})")
    for level, design in (("tile", args.tile_design), ("top", args.top_design)):
        parasitics = result["inputs"][level]["parasitics"]
        if parasitics["kind"] == "given":
            lines.append(f"parasitics: {design}: {parasitics['file']}")
        else:
            lines.append(f"parasitics: {design}: extracted in the session with {parasitics['rules']} "
                         f"(written to {parasitics['file']})")
    if not result["signoff"]:
        lines.append(f"sign-off: none for this release at {args.clock}, so its figures are not compared")
    lines.append("")

    lines.append(f"Power of release {result['release']} at {args.clock}, {args.top_design} with {tiles} {args.tile_design} "
                 f"and {srams} {args.sram_cell}, at {typical['name']} unless a corner is named. Figures in mW.")
    lines.append("")
    func_tile = levels["tile"]["func"]
    shift_spine = levels["spine"]["shift"]
    capture = levels["spine"]["capture"]
    lines += [
        "Modes:",
        f"  func     sign-off's workload activity of each level, with {func_tile['constraints']} and",
        f"           {levels['spine']['func']['constraints']} at a core period of {args.period_ps:g} ps."
        + (f" The activity is scaled by {func_tile['scale']:g}" if func_tile["scale"] != 1 else ""),
        *([f"           to carry it from the clock of the sign-off run to {args.clock}."] if func_tile["scale"] != 1 else []),
        f"           The tile counts {tiles} times.",
        f"  shift    the final-netlist shift simulation ({args.shift_clock}, random fill), with one activity file for",
        "           each tile copy, because the copies shift in staggered phases. The engine adds the",
        f"           {tiles} copies' own powers, and the tile table is the busiest copy. Constraints",
        f"           {levels['tile']['shift']['constraints']} and {shift_spine['constraints']}.",
        f"  capture  assumed, not simulated: the shift activity at {capture['rate']:g} times its rate on every net,",
        "           because the worst shift round of six core cycles holds both capture pulses (the",
        "           convention of the hand-off IR). The tile's clock"
        f" ({' '.join(levels['tile']['capture']['scaled']) or 'none'}) is scaled",
        "           with it, and the free-running core clock of the top keeps its rate.",
        "",
    ]
    removed = sorted(set(shift_spine["removed"]) | set(capture["removed"]))
    if removed:
        lines += [
            "The top's generated shift clocks are removed in shift and capture, because on a clock gate",
            "the timer takes the gated tree's activity from the gate's clock and enable (about 1.5 times",
            "the shift rate here) instead of the simulated one. The core clock still reaches the trees.",
            f"Removed: {' '.join(removed)}.",
            "",
        ]
    lines += [
        f"The SRAMs count at their budget of {result['sram']['budget_mw_each']:g} mW each, in every mode",
        f"(power.macro_mw.{args.sram_cell} of {result['sram']['budget_source']}), on top of",
        "the leakage and pin switching that their view states. The budget is an estimate, not a",
        "measurement: the SRAM view is typical only, carries no internal power and stands in at",
        "every corner.",
        "",
    ]

    # level tables
    widths = [22, 10, 10, 10, 10]
    for level, title in (("tile", "tile (one copy)"), ("spine", "spine (the top's own cells)"),
                         ("sram", f"SRAMs ({srams} x {args.sram_cell})"),
                         ("engine", f"engine (spine, {tiles} tiles, {srams} SRAMs)")):
        for mode in MODES:
            entry = levels[level][mode]
            rows = entry["rows"]
            note = ""
            if level == "tile" and mode != "func":
                note = f", busiest copy {entry['copy']}"
            lines.append(f"{title}, {mode}{note}")
            body = []
            if level == "sram":
                body.append([ROW_NAMES["sram"], *map(mw, rows["sram"])])
                body.append([ROW_NAMES["budget"], "-", "-", "-", mw(rows["budget"])])
                body.append([ROW_NAMES["total"], "-", "-", mw(rows["sram"][2]), mw(rows["total"])])
            else:
                for name in ROWS:
                    body.append([ROW_NAMES[name], *map(mw, rows[name])])
                if level == "engine":
                    body.append([ROW_NAMES["budget"], "-", "-", "-", mw(rows["budget"])])
                    body.append([ROW_NAMES["total"], "-", "-", mw(rows["total"][2]), mw(rows["total"][3])])
                else:
                    body.append([ROW_NAMES["total"], *map(mw, rows["total"])])
            lines += table(["", *COLUMNS], body, widths)
            if level == "tile" and mode != "func":
                lines.append("  copies: " + " ".join(f"{index}:{mw(value)}" for index, value in enumerate(entry["copies"])))
            if level == "spine":
                lines.append(f"  switching of the top nets that the {tiles} tile instances drive, left out as in sign-off: "
                             f"{mw(entry['tile_views_in_top'][3])}")
            if level in ("tile", "spine"):
                shares = " ".join(f"{share:.1f}%" for share in entry["annotated_pct"])
                lines.append(f"  pins annotated: {shares}")
            lines.append("")

    # summary
    lines.append("Summary (total mW)")
    body = [[mode, *(mw(levels[level][mode]["rows"]["total"][3] if level != "sram"
                                   else levels[level][mode]["rows"]["total"]) for level in ("tile", "spine", "sram", "engine"))]
            for mode in MODES]
    lines += table(["mode", "tile", "spine", "SRAMs", "engine"], body, [10, 10, 10, 10, 10])
    lines.append("")

    # sign-off
    if result["signoff"]:
        runs = " and ".join(f"{result['signoff']['folder']}/{design}{result['signoff']['suffix']}"
                            for design in (args.tile_design, args.top_design))
        lines.append(f"Sign-off's figures ({runs}) and this report's, func at {typical['name']}")
        body = []
        for item in result["signoff"]["figures"]:
            difference = "-" if math.isinf(item["difference_pct"]) else f"{item['difference_pct']:+.2f}%"
            flag = f" over {args.tolerance:g}%" if item["over_tolerance"] else ""
            body.append([f"{item['design']} {item['figure']}", mw(item["signoff_mw"]), mw(item["script_mw"]),
                         difference + flag, item["meaning"]])
        lines += table(["figure", "sign-off", "report", "difference", "compared with"], body, [34, 10, 10, 18, 0])
        over = [item for item in result["signoff"]["figures"] if item["over_tolerance"]]
        lines.append(f"  {len(over)} of {len(body)} figures differ by more than {args.tolerance:g}%")
        lines.append("")

    # leakage
    lines.append("Leakage at each corner (func state), from the libraries' nom_voltage and nom_temperature")
    body = []
    for corner in args.corners:
        entry = result["leakage_mw"][corner]
        body.append([result["corners"][corner]["name"], mw(entry["tile"]), mw(entry["spine"]),
                     mw(entry["sram_view"]), mw(entry["engine"])])
    lines += table(["corner", "tile", "spine", "SRAM views", "engine"], body, [20, 10, 10, 10, 10])
    views = {path: condition for corner in args.corners for path, condition in result["corners"][corner]["macro_views"].items()}
    sram_views = sorted(path for path in views if args.sram_cell in Path(path).name)
    for path in sram_views:
        lines.append(f"  {Path(path).name} states {views[path]['voltage']:.2f} V {views[path]['temperature']:g} C "
                     "and stands in at every corner")
    lines.append(f"  engine = spine + {tiles} x tile + SRAM views")
    lines.append("")

    # Vt mix
    lines.append("Threshold-voltage mix (logic cells, fill, decap and tap cells left out)")
    body = []
    for level in ("tile", "spine"):
        classes = result["vt_mix"][level]
        cells = sum(classes[name]["cells"] for name in VT_CLASSES)
        area = sum(classes[name]["area_um2"] for name in VT_CLASSES)
        for name in VT_CLASSES:
            entry = classes[name]
            body.append([level, name, str(entry["cells"]), f"{100.0 * entry['cells'] / cells:.1f}%",
                         f"{entry['area_um2']:.1f}", f"{100.0 * entry['area_um2'] / area:.1f}%",
                         *(f"{entry['leakage_mw'][corner]:.4f}" for corner in args.corners)])
    lines += table(["level", "class", "cells", "share", "area um2", "share",
                    *(f"leak {corner}" for corner in args.corners)], body, [6, 5, 8, 7, 10, 7, *[10] * len(args.corners)])
    for level in ("tile", "spine"):
        physical = result["vt_mix"][level]["physical"]
        lines.append(f"  {level}: {physical['cells']} physical cells ({physical['area_um2']:.1f} um2) left out")
    lines.append("")
    return "\n".join(lines)


def report(args):
    result = build(args)
    header = Path(args.header).read_text()
    result["header"] = header.splitlines()
    text = write_report(args, result, header)
    Path(args.out).write_text(text)
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    engine = result["levels"]["engine"]
    figures = ", ".join(f"{mode} {engine[mode]['rows']['total'][3]:.1f} mW" for mode in MODES)
    print(f"power report {args.release} at {args.clock}: engine {figures} (SRAMs at their budget)")
    if result["signoff"]:
        over = [item for item in result["signoff"]["figures"] if item["over_tolerance"]]
        for item in over:
            print(f"power report {args.release}: {item['design']} {item['figure']} differs from sign-off by "
                  f"{item['difference_pct']:+.2f}%")


def compare(args):
    releases = []
    for path in (args.before, args.after):
        try:
            releases.append(json.loads(Path(path).read_text()))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
    before, after = releases
    if before.get("clock") != after.get("clock"):
        fail(f"{args.before} is at {before.get('clock')} and {args.after} at {after.get('clock')}")
    lines = Path(args.header).read_text().rstrip("\n").splitlines()
    lines.append(f"before: release {before['release']} at {before['clock']}, {args.before}")
    lines.append(f"after: release {after['release']} at {after['clock']}, {args.after}")
    lines.append("")

    def change(old, new):
        percent = f"{100.0 * (new - old) / old:+.2f}%" if old else "-"
        return [mw(old), mw(new), f"{new - old:+.3f}", percent]

    lines.append(f"Power by level and mode at {before['typical']} (mW)")
    body = []
    for level in ("tile", "spine", "sram", "engine"):
        for mode in MODES:
            def total(release):
                rows = release["levels"][level][mode]["rows"]
                return rows["total"] if level == "sram" else rows["total"][3]
            body.append([level, mode, *change(total(before), total(after))])
    lines += table(["level", "mode", "before", "after", "change", "change %"], body, [8, 8, 10, 10, 10, 10])
    lines.append("")

    lines.append("Leakage by level and corner, func state (mW)")
    body = []
    for corner in before["corners"]:
        if corner not in after["corners"]:
            fail(f"corner {corner} is missing from {args.after}")
        for level, name in (("tile", "tile"), ("spine", "spine"), ("sram_view", "SRAM views"), ("engine", "engine")):
            body.append([before["corners"][corner]["name"], name,
                         *change(before["leakage_mw"][corner][level], after["leakage_mw"][corner][level])])
    lines += table(["corner", "level", "before", "after", "change", "change %"], body, [20, 10, 10, 10, 10, 10])
    lines.append("")

    lines.append("Threshold-voltage mix (logic cells)")
    body = []
    for level in ("tile", "spine"):
        for name in VT_CLASSES:
            old, new = before["vt_mix"][level][name], after["vt_mix"][level][name]
            body.append([level, name, str(old["cells"]), str(new["cells"]),
                         f"{old['area_um2']:.1f}", f"{new['area_um2']:.1f}"])
    lines += table(["level", "class", "cells before", "cells after", "area before", "area after"], body,
                   [6, 5, 12, 12, 12, 12])
    lines.append("")
    Path(args.out).write_text("\n".join(lines))
    engine = [release["levels"]["engine"]["func"]["rows"]["total"][3] for release in releases]
    print(f"power compare at {after['clock']}: engine func {engine[0]:.1f} mW before, {engine[1]:.1f} mW after")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("report")
    one.add_argument("--release", required=True)
    one.add_argument("--session", action="append", required=True, help="result file of one power session")
    one.add_argument("--corners", nargs="+", required=True)
    one.add_argument("--typical", default="TT")
    one.add_argument("--signoff", default="", help="folder of the release's sign-off runs, if it has any")
    one.add_argument("--signoff-suffix", default="", help="of the design's folder there, for the grade's runs")
    one.add_argument("--clock", required=True, help="the speed grade, as the report names it")
    one.add_argument("--period-ps", type=float, required=True, help="core period of the grade")
    one.add_argument("--shift-clock", required=True, help="shift clock of the grade, as the report names it")
    one.add_argument("--limits", required=True)
    one.add_argument("--tile-design", default="hxe_tile")
    one.add_argument("--top-design", default="hxe_top")
    one.add_argument("--tile-cell", default="hxe_tile")
    one.add_argument("--sram-cell", default="fakeregfile_128x64")
    one.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins")
    one.add_argument("--tolerance", type=float, default=2.0, help="percent against sign-off")
    one.add_argument("--header", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--json", required=True)

    two = commands.add_parser("compare")
    two.add_argument("--before", required=True)
    two.add_argument("--after", required=True)
    two.add_argument("--header", required=True)
    two.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "report":
            report(args)
        else:
            compare(args)
    except ReportError as error:
        print(f"FAIL power report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
