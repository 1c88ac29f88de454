#!/usr/bin/env python3
"""Hold a bump-grid change to M9, its cuts onto M8 and the supply pins.

Usage: check_bump_eco.py START.def FINAL.def

Outside SPECIALNETS and PINS the two DEFs must be equal line for line. In
SPECIALNETS every statement but an M9 wire or an M8 to M9 cut must be kept,
and in PINS every pin but VDD and VSS. Sign-off's frozen check counts the
cuts onto M8 as M8, so it cannot hold the M8 straps themselves; this does.
"""

import collections
import re
import sys

SUPPLIES = ("VDD", "VSS")
STATEMENT = re.compile(r"^(?:\+ ROUTED|NEW|\+ FIXED|\+ COVER) (\S+) (\d+)")


def sections(path):
    """Lines of the DEF outside SPECIALNETS and PINS, and those two sections' lines."""
    rest, special, pins = [], [], []
    target = rest
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"FAIL bump change: {error}")
    with stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("SPECIALNETS "):
                target = special
                continue
            if line.startswith("PINS "):
                target = pins
                continue
            if line in ("END SPECIALNETS", "END PINS"):
                target = rest
                continue
            target.append(line)
    if not special or not pins:
        sys.exit(f"FAIL bump change: {path} has no SPECIALNETS or PINS section")
    return rest, special, pins


def split_special(lines):
    """Statements of each special net, the changeable ones apart."""
    kept = collections.Counter()
    changed = collections.Counter()
    net = None
    for line in lines:
        if line.startswith("- "):
            net = line.split()[1]
            continue
        if net is None:
            sys.exit(f"FAIL bump change: a special wire before any net: {line}")
        line = line.removesuffix(" ;").rstrip(";").rstrip()
        match = STATEMENT.match(line)
        layer = match.group(1) if match else None
        width = int(match.group(2)) if match else None
        is_cut = layer == "M8" and width == 0 and re.search(r"\bvia8_\S+", line)
        if net in SUPPLIES and ((layer == "M9" and width) or is_cut):
            changed[net, "M9" if layer == "M9" else "V8"] += 1
        else:
            kept[net, line] += 1
    return kept, changed


def split_pins(lines):
    pins = collections.defaultdict(list)
    name = None
    for line in lines:
        if line.startswith("- "):
            name = line.split()[1]
        if name is None:
            sys.exit(f"FAIL bump change: a pin statement before any pin: {line}")
        pins[name].append(line)
    return {name: body for name, body in pins.items() if name not in SUPPLIES}


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    start_rest, start_special, start_pins = sections(argv[1])
    final_rest, final_special, final_pins = sections(argv[2])
    faults = []

    if start_rest != final_rest:
        for index, (before, after) in enumerate(zip(start_rest, final_rest)):
            if before != after:
                faults.append(f"line {index + 1} outside the supplies differs: {before!r} against {after!r}")
                break
        else:
            faults.append(f"{len(start_rest)} against {len(final_rest)} lines outside the supplies")

    start_kept, start_changed = split_special(start_special)
    final_kept, final_changed = split_special(final_special)
    lost = start_kept - final_kept
    added = final_kept - start_kept
    for (net, line), count in list(lost.items())[:3]:
        faults.append(f"{net} lost {line!r}")
    for (net, line), count in list(added.items())[:3]:
        faults.append(f"{net} gained {line!r}")
    if lost or added:
        faults.append(f"{sum(lost.values())} special statements lost and {sum(added.values())} gained below M9")

    start_other, final_other = split_pins(start_pins), split_pins(final_pins)
    for name in sorted(set(start_other) | set(final_other)):
        if start_other.get(name) != final_other.get(name):
            faults.append(f"pin {name} differs")

    counts = ", ".join(f"{net} {kind} {start_changed[net, kind]} to {final_changed[net, kind]}"
                       for net in SUPPLIES for kind in ("M9", "V8"))
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL bump change: {len(faults)} faults; {counts}")
        return 1
    print(f"PASS bump change: only M9 wires, M8 to M9 cuts and supply pins differ; {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
