#!/usr/bin/env python3
"""Shift power of Nagaswaram-HXE against the functional power of sign-off.

``activity`` turns the net activity of a VCD into one Tcl file per scope,
which the power script applies to the pins of each net. ``report`` reads the
power logs of both levels and compares them with the sign-off reports. It
fails where a level has too few pins annotated, or where the timer replaced
the simulated density of any annotated pin.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

MIN_ANNOTATED = 0.95
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_vcd(path):
    scopes = []
    signals = {}
    timescale = None
    codes = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                bits = [name] if width == 1 else []
                if width > 1:
                    msb, lsb = (int(value) for value in re.findall(r"-?\d+", words[5]))
                    step = -1 if msb >= lsb else 1
                    bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                scope = "/".join(scopes)
                codes.setdefault(code, []).append((scope, bits))
            elif words[0] == "$timescale":
                number, unit = re.match(r"\$timescale\s*(\d+)\s*(\w+)", line).groups()
                timescale = int(number) * UNITS[unit]
            elif words[0] == "$enddefinitions":
                break

        # per code: value, time of last change, time high, toggles, for each bit
        state = {code: [[None, None, 0, 0] for _ in entries[0][1]] for code, entries in codes.items()}
        start = None
        now = 0

        def change(code, values):
            bits = state.get(code)
            if bits is None:
                return
            values = values.rjust(len(bits), "0" if values[0] in "01" else values[0])
            for bit, value in zip(bits, values):
                if bit[0] is None:
                    bit[0], bit[1] = value, now
                    continue
                if bit[0] == "1":
                    bit[2] += now - bit[1]
                if bit[0] in "01" and value in "01" and bit[0] != value:
                    bit[3] += 1
                bit[0] = value
                bit[1] = now

        for line in vcd:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if start is None:
                    start = now
            elif head in "01xXzZ":
                change(line[1:].strip(), head.lower())
            elif head in "bB":
                value, code = line[1:].split()
                change(code, value.lower())

    if timescale is None or start is None or now <= start:
        sys.exit(f"FAIL: {path} holds no activity window")
    for code, bits in state.items():
        for bit in bits:
            if bit[0] == "1":
                bit[2] += now - bit[1]
    duration = now - start
    for code, entries in codes.items():
        for scope, names in entries:
            for name, bit in zip(names, state[code]):
                signals.setdefault(scope, {})[name] = (bit[3], bit[2] / duration)
    return signals, duration * timescale


def write_activity(args):
    signals, seconds = read_vcd(args.vcd)
    # the power script works in ns
    nanoseconds = seconds * 1e9
    for scope, output in zip(args.scope, args.out):
        if scope not in signals:
            sys.exit(f"FAIL: scope {scope} is not in {args.vcd}")
        with open(output, "w") as tcl:
            tcl.write("set activity [dict create \\\n")
            for name, (toggles, duty) in sorted(signals[scope].items()):
                tcl.write(f"  {{{name}}} {{{toggles / nanoseconds:.6g} {duty:.6g}}} \\\n")
            tcl.write("]\n")
        print(f"activity {scope}: {len(signals[scope])} nets over {nanoseconds:.1f} ns -> {output}")


def read_power_log(path):
    """Total power (mW), annotated pins and replaced densities of each scope in a power log."""
    results = []
    current = None
    with open(path) as log:
        for line in log:
            words = line.split()
            if line.startswith("SCOPE "):
                current = {"scope": words[1]}
                results.append(current)
            elif current is None or not words:
                continue
            elif words[0] == "ANNOTATED":
                current["annotated"] = int(words[1])
                current["pins"] = int(words[2])
            elif words[0] == "OVERRIDDEN":
                current["overridden"] = int(words[1])
            elif words[0] == "Total" and len(words) >= 5:
                current["power_mw"] = float(words[4]) * 1e3
    missing = [result["scope"] for result in results
               if any(key not in result for key in ("power_mw", "pins", "overridden"))]
    if not results or missing:
        sys.exit(f"FAIL: {path} has no complete power report for {missing or 'any scope'}")
    return results


def signoff_figure(path, name):
    report = json.loads(Path(path).read_text())
    value = report.get("figures", {}).get(name)
    if value is None:
        sys.exit(f"FAIL: {path} has no figure {name}")
    return value


def report(args):
    tiles = read_power_log(args.tile_log)
    top = read_power_log(args.top_log)[0]
    limits = tomllib.loads(Path(args.top_limits).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    netlist = Path(args.top_netlist).read_text()
    macros = {name: len(re.findall(rf"^\s*{name}\s", netlist, re.M)) for name in macro_mw}
    # Cells in the macro's Liberty carry no power, so the macro figure of sign-off is added as it does.
    macro_added = sum(macro_mw[name] * count for name, count in macros.items())

    tile_function = signoff_figure(args.tile_report, "power_mw")
    top_total = signoff_figure(args.top_report, "power_mw")
    # Sign-off may count each tile instance with the tile's own figure, which is taken out here.
    notes = json.loads(Path(args.top_report).read_text()).get("checks", {}).get("power", {}).get("notes", [])
    counted = [float(match.group(1)) for note in notes
               if (match := re.search(r"each hxe_tile counts with the ([0-9.]+) mW", note))]
    tiles_counted = len(tiles) * counted[0] if counted else 0.0
    top_function = top_total - tiles_counted
    tile_shift = max(tile["power_mw"] for tile in tiles)
    top_shift = top["power_mw"] + macro_added
    chip_function = top_function + len(tiles) * tile_function
    chip_shift = top_shift + sum(tile["power_mw"] for tile in tiles)

    annotated = [(entry["scope"], entry["annotated"] / entry["pins"]) for entry in tiles + [top]]
    low = [(scope, share) for scope, share in annotated if share < MIN_ANNOTATED]
    overridden = [(entry["scope"], entry["overridden"]) for entry in tiles + [top] if entry["overridden"]]

    rows = [
        ("tile (worst of %d)" % len(tiles), tile_shift, tile_function),
        ("top without the tiles", top_shift, top_function),
        ("chip", chip_shift, chip_function),
    ]
    print(f"{'level':<24}{'shift mW':>10}{'function mW':>13}{'ratio':>8}")
    for name, shift, function in rows:
        print(f"{name:<24}{shift:>10.2f}{function:>13.2f}{shift / function:>8.3f}")
    for tile in tiles:
        print(f"  {tile['scope']}: {tile['power_mw']:.3f} mW")
    for name, count in macros.items():
        print(f"  {count} x {name} at {macro_mw[name]} mW each (estimate, the model is typical only)")
    for scope, share in annotated:
        print(f"  {scope}: {100 * share:.1f}% of pins annotated")
    for scope, count in overridden:
        print(f"  {scope}: {count} annotated pins at a density of the timer's own")

    result = {
        "tile_shift_mw": tile_shift,
        "tile_function_mw": tile_function,
        "top_shift_mw": top_shift,
        "top_function_mw": top_function,
        "chip_shift_mw": chip_shift,
        "chip_function_mw": chip_function,
        "tile_ratio": tile_shift / tile_function,
        "top_ratio": top_shift / top_function,
        "macro_added_mw": macro_added,
        "top_signoff_mw": top_total,
        "tiles_counted_in_top_mw": tiles_counted,
        "estimate": macro_added > 0,
        "top": top,
        "tiles": tiles,
    }
    Path(args.out).write_text(json.dumps(result, indent=2) + "\n")

    figure = f"chip shift {chip_shift:.1f} mW against {chip_function:.1f} mW functional (estimate)"
    if low:
        print(f"shift-power FAIL: {figure}, activity missing on {', '.join(scope for scope, _ in low)}")
        return 1
    if overridden:
        print(f"shift-power FAIL: {figure}, simulated activity replaced on "
              f"{', '.join(f'{scope} ({count} pins)' for scope, count in overridden)}")
        return 1
    print(f"shift-power PASS: {figure}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity")
    activity.add_argument("--vcd", required=True)
    activity.add_argument("--scope", action="append", required=True)
    activity.add_argument("--out", action="append", required=True)

    compare = commands.add_parser("report")
    compare.add_argument("--tile-log", required=True)
    compare.add_argument("--top-log", required=True)
    compare.add_argument("--tile-report", required=True)
    compare.add_argument("--top-report", required=True)
    compare.add_argument("--top-limits", required=True)
    compare.add_argument("--top-netlist", required=True)
    compare.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "activity":
        if len(args.scope) != len(args.out):
            sys.exit("FAIL: give one --out for each --scope")
        write_activity(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
