#!/usr/bin/env python3
"""Static IR drop reports of the hand-off: sources, one level in one mode, and the levels combined."""

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
WORST = 20
PHYSICAL = re.compile(r"(FILLER|TAP|PHY|DECAP)_")


def fail(message):
    sys.exit(f"ir report FAIL: {message}")


def write_sources(args):
    try:
        config = tomllib.loads(Path(args.config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    sources = config.get("power", {}).get("sources", {})
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for rail, volts in (("VDD", args.volts), ("VSS", 0.0)):
        points = sources.get(rail)
        if not points:
            fail(f"{args.config} gives no sources for {rail}")
        lines = [f"{x}, {y}, {args.size}, {volts}" for _, x, y in points]
        (out / f"{rail}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{rail}: {len(points)} sources of {args.size} um")


def read_drop(log, rail):
    """Percentage drop and total power of one rail from the solver's report."""
    try:
        text = Path(log).read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    for block in text.split("########## IR report #################")[1:]:
        net = re.search(r"Net\s*:\s*(\S+)", block)
        if not net or net.group(1) != rail:
            continue
        drop = re.search(r"Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", block)
        power = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", block)
        worst = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", block)
        if not (drop and power and worst):
            fail(f"{log}: the report of {rail} lacks a drop, a worst case or a power")
        return float(drop.group(1)), float(power.group(1)), float(worst.group(1))
    fail(f"{log} has no IR report for {rail}")


def read_voltages(path, rail, volts):
    """Drop in volts at every pin, and the worst pin of each instance."""
    points = []
    worst = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.DictReader(stream)
            for row in rows:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
                drop = volts - voltage if rail == "VDD" else voltage
                points.append((x, y, drop))
                name = row["Instance"]
                if PHYSICAL.match(name):
                    continue
                if drop > worst.get(name, (-1.0, ""))[0]:
                    worst[name] = (drop, row["Layer"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not points:
        fail(f"{path} holds no pin")
    return points, worst


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def draw_map(path, maps, scale_mv):
    """The worst drop in each bin of at least 1.2 um, one panel for each rail side by side, on one scale."""
    x_max = max(x for points in maps.values() for x, _, _ in points)
    y_max = max(y for points in maps.values() for _, y, _ in points)
    bins_x = max(1, min(200, int(x_max / 1.2)))
    bins_y = max(1, min(200, int(y_max / 1.2)))
    zoom = max(1, 480 // bins_x)
    gap = 10
    bar = 12
    width = len(maps) * bins_x * zoom + (len(maps) - 1) * gap
    height = bins_y * zoom + gap + bar
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for index, rail in enumerate(maps):
        grid = [[None] * bins_x for _ in range(bins_y)]
        for x, y, drop in maps[rail]:
            column = min(bins_x - 1, int(x / x_max * bins_x))
            row = min(bins_y - 1, int((1.0 - y / y_max) * bins_y))
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        left = index * (bins_x * zoom + gap)
        for row in range(bins_y * zoom):
            for column in range(bins_x * zoom):
                value = grid[row // zoom][column // zoom]
                pixels[row][left + column] = (235, 235, 235) if value is None else colour(value * 1000 / scale_mv)
    for column in range(width):
        for row in range(bins_y * zoom + gap, height):
            pixels[row][column] = colour(column / (width - 1))
    write_png(path, width, height, pixels)


def level_report(args):
    header = Path(args.header).read_text().strip() if args.header else ""
    summary = {"design": args.design, "mode": args.mode, "volts": args.volts, "rails": {}}
    maps = {}
    lines = [header, ""] if header else []
    lines.append(f"static IR drop of {args.design} in {args.mode} mode")
    lines.append(f"workload: {args.workload}")
    lines.append("")
    lines.append(f"{'rail':<6}{'power mW':>10}{'worst mV':>10}{'drop %':>9}")
    for rail in RAILS:
        drop_pct, power_w, worst_v = read_drop(args.log[RAILS.index(rail)], rail)
        points, worst = read_voltages(Path(args.voltages) / f"{rail}.voltage.csv", rail, args.volts)
        maps[rail] = points
        ranked = sorted(worst.items(), key=lambda item: -item[1][0])[:WORST]
        summary["rails"][rail] = {"drop_pct": drop_pct, "power_mw": power_w * 1000, "worst_mv": worst_v * 1000,
                                  "worst_instances": [[name, round(drop * 1000, 3)] for name, (drop, _) in ranked]}
        lines.append(f"{rail:<6}{power_w * 1000:>10.2f}{worst_v * 1000:>10.2f}{drop_pct:>9.3f}")
    for rail in RAILS:
        lines.append("")
        lines.append(f"worst instances on {rail} (filler and tap cells left out)")
        lines.append(f"  {'instance':<48}{'drop mV':>10}")
        for name, drop in summary["rails"][rail]["worst_instances"]:
            lines.append(f"  {name:<48}{drop:>10.3f}")
    scale = max(summary["rails"][rail]["worst_mv"] for rail in RAILS)
    lines.append("")
    lines.append(f"map: {Path(args.map).name}, VDD left and VSS right, worst drop in each bin, "
                 f"blue 0 mV to red {scale:.2f} mV, grey where no pin is")
    draw_map(args.map, maps, max(scale, 1e-6))
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    for rail in RAILS:
        figures = summary["rails"][rail]
        print(f"{args.design} {args.mode} {rail}: {figures['drop_pct']:.3f}% at {figures['power_mw']:.2f} mW")


def combined_report(args):
    header = Path(args.header).read_text().strip() if args.header else ""
    levels = {}
    for entry in args.level:
        level, mode, path = entry.split(":", 2)
        try:
            levels.setdefault(level, {})[mode] = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
    modes = sorted({mode for level in levels.values() for mode in level})
    judged = [mode for mode in args.judged]
    lines = [header, ""] if header else []
    lines.append("levels add: the tile's drop is taken from its own supply pins, and the top's drop reaches those pins")
    lines.append(f"judged at {args.margin} times the worse of the modes {', '.join(judged)} for each level, "
                 f"against {args.limit}% of the supply")
    lines.append("")
    lines.append(f"{'rail':<6}{'mode':<10}" + "".join(f"{level + ' %':>10}" for level in levels) + f"{'sum %':>10}")
    failed = False
    result = {"margin": args.margin, "limit_pct": args.limit, "rails": {}}
    for rail in RAILS:
        for mode in modes:
            drops = [levels[level][mode]["rails"][rail]["drop_pct"] if mode in levels[level] else None
                     for level in levels]
            if None in drops:
                fail(f"{mode} is missing at a level")
            lines.append(f"{rail:<6}{mode:<10}" + "".join(f"{drop:>10.3f}" for drop in drops)
                         + f"{sum(drops):>10.3f}")
        worse = {level: max(levels[level][mode]["rails"][rail]["drop_pct"] for mode in judged) for level in levels}
        combined = args.margin * sum(worse.values())
        verdict = "PASS" if combined <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        result["rails"][rail] = {"worse_pct": worse, "combined_pct": combined}
        lines.append(f"{verdict} {rail}: {args.margin} x ({' + '.join(f'{value:.3f}' for value in worse.values())}) "
                     f"= {combined:.3f}% (limit {args.limit}%)")
    if args.note:
        lines.append("")
        lines.extend(Path(args.note).read_text().strip().splitlines())
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.summary).write_text(json.dumps(result, indent=2) + "\n")
    print("\n".join(line for line in lines if line.startswith(("PASS", "FAIL"))))
    return 1 if failed else 0


def worst_tile(args):
    try:
        tiles = json.loads(Path(args.shift_power).read_text())["tiles"]
        scope = max(tiles, key=lambda tile: tile["power_mw"])["scope"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the tiles of {args.shift_power}: {error}")
    match = re.search(r"u_tile(\d+)$", scope)
    if not match:
        fail(f"cannot read the tile of {scope}")
    print(match.group(1))


def solved_power(args):
    print(f"{read_drop(args.log, 'VDD')[1]:.6g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="supply sources from a sign-off configuration")
    sources.add_argument("--config", required=True)
    sources.add_argument("--volts", type=float, required=True)
    sources.add_argument("--size", type=float, default=2.0, help="side of a source in um")
    sources.add_argument("--out", required=True)

    level = commands.add_parser("level", help="one level in one mode")
    level.add_argument("--design", required=True)
    level.add_argument("--mode", required=True)
    level.add_argument("--workload", required=True)
    level.add_argument("--log", nargs=2, required=True, help="solver logs of VDD and VSS")
    level.add_argument("--voltages", required=True, help="folder of VDD.voltage.csv and VSS.voltage.csv")
    level.add_argument("--volts", type=float, required=True)
    level.add_argument("--header")
    level.add_argument("--out", required=True)
    level.add_argument("--map", required=True)
    level.add_argument("--summary", required=True)

    combined = commands.add_parser("combined", help="levels added at the worse workload")
    combined.add_argument("--level", action="append", required=True, help="LEVEL:MODE:SUMMARY")
    combined.add_argument("--judged", nargs="+", required=True)
    combined.add_argument("--margin", type=float, default=1.25)
    combined.add_argument("--limit", type=float, default=3.0)
    combined.add_argument("--header")
    combined.add_argument("--note")
    combined.add_argument("--out", required=True)
    combined.add_argument("--summary", required=True)

    tile = commands.add_parser("worst-tile", help="the tile instance of the highest shift power")
    tile.add_argument("--shift-power", required=True)

    power = commands.add_parser("power", help="total power in W of a solve")
    power.add_argument("--log", required=True)

    args = parser.parse_args()
    if args.command == "worst-tile":
        worst_tile(args)
    elif args.command == "power":
        solved_power(args)
    elif args.command == "sources":
        write_sources(args)
    elif args.command == "level":
        level_report(args)
    else:
        sys.exit(combined_report(args))


if __name__ == "__main__":
    main()
