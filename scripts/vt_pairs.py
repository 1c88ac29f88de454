#!/usr/bin/env python3
"""Threshold-voltage twins for the power and speed ECOs, checked against the kit's LEFs.

Each LVT master of the start netlist is paired with the RVT master of the same
name. With --slvt-lef, every master of the netlist gets its whole ladder
instead (RVT, LVT and SLVT of the same name), written as the faster and the
slower twin of each class. A pair is written only if both macros have the same class, size, site and
symmetry, the same pins with the same direction, use and shapes, and the same
obstructions on the routing layers. Implant layers differ by design and are
left out. Any pair that fails stops the script.
"""

import argparse
import re
import sys
from pathlib import Path

ROUTING_LAYER = re.compile(r"^(M\d+|V\d+)$")


def read_macros(path):
    macros = {}
    macro = None
    section = None
    layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"name": words[1], "pins": {}, "obs": [], "attributes": {}}
            macros[words[1]] = macro
            section = None
        elif macro is None:
            continue
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif keyword in ("CLASS", "SIZE", "SITE", "SYMMETRY", "ORIGIN") and section is None:
            macro["attributes"][keyword] = " ".join(words[1:])
        elif keyword == "PIN":
            section = ("pin", words[1])
            macro["pins"][words[1]] = {"shapes": [], "attributes": {}}
        elif keyword == "OBS":
            section = ("obs",)
        elif keyword == "END" and section is not None and (len(words) == 1 or section[0] == "pin"):
            if len(words) == 1 and section[0] == "pin":
                continue
            section = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            shape = (layer, keyword, tuple(round(float(value), 4) for value in words[1:]))
            if section is None:
                raise ValueError(f"{path}: shape outside a pin or OBS in {macro['name']}: {raw.strip()}")
            if section[0] == "pin":
                macro["pins"][section[1]]["shapes"].append(shape)
            elif ROUTING_LAYER.match(layer):
                macro["obs"].append(shape)
        elif keyword in ("DIRECTION", "USE", "SHAPE") and section is not None and section[0] == "pin":
            macro["pins"][section[1]]["attributes"][keyword] = " ".join(words[1:])
        elif keyword in ("FOREIGN", "PORT", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "END", "PROPERTY"):
            continue
        else:
            raise ValueError(f"{path}: unexpected line in {macro['name']}: {raw.strip()}")
    return macros


def differences(first, second):
    found = []
    if first["attributes"] != second["attributes"]:
        found.append(f"attributes {first['attributes']} against {second['attributes']}")
    if set(first["pins"]) != set(second["pins"]):
        found.append(f"pins {sorted(first['pins'])} against {sorted(second['pins'])}")
    for pin in sorted(set(first["pins"]) & set(second["pins"])):
        a, b = first["pins"][pin], second["pins"][pin]
        if a["attributes"] != b["attributes"]:
            found.append(f"pin {pin} attributes differ")
        if sorted(a["shapes"]) != sorted(b["shapes"]):
            found.append(f"pin {pin} shapes differ")
    if sorted(first["obs"]) != sorted(second["obs"]):
        found.append("routing obstructions differ")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lvt-lef", required=True)
    parser.add_argument("--rvt-lef", required=True)
    parser.add_argument("--netlist", required=True, help="start netlist whose LVT masters are paired")
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("LVT", "RVT"),
                        help="a pair to check beside the netlist's own")
    parser.add_argument("--slvt-lef", help="pair the whole ladder RVT, LVT, SLVT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lvt = read_macros(args.lvt_lef)
    rvt = read_macros(args.rvt_lef)
    if args.slvt_lef:
        ladder(args, rvt, lvt, read_macros(args.slvt_lef))
        return
    masters = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_L)\s", Path(args.netlist).read_text(), re.M)))
    if not masters:
        sys.exit(f"vt_pairs: no LVT master in {args.netlist}")
    pairs = [(master, master[:-1] + "R") for master in masters] + [tuple(pair) for pair in args.pair]

    failed = []
    for low, regular in pairs:
        if low not in lvt or regular not in rvt:
            failed.append(f"{low} -> {regular}: not in the LEFs")
            continue
        for difference in differences(lvt[low], rvt[regular]):
            failed.append(f"{low} -> {regular}: {difference}")
    if failed:
        print("\n".join(f"vt_pairs: FAIL {line}" for line in failed))
        sys.exit(f"vt_pairs: {len(failed)} differences in {len(pairs)} pairs")

    lines = ["set vt_twin [dict create \\"]
    lines += [f"  {low} {regular} \\" for low, regular in pairs]
    lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"vt_pairs: {len(pairs)} pairs share footprint and pin shapes")


def ladder(args, rvt, lvt, slvt):
    found = re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", Path(args.netlist).read_text(), re.M)
    bases = sorted({base for base, _ in found})
    if not bases:
        sys.exit(f"vt_pairs: no standard cell in {args.netlist}")
    views = {"R": rvt, "L": lvt, "SL": slvt}
    steps = [(f"{base}_ASAP7_75t_{slow}", f"{base}_ASAP7_75t_{fast}", views[slow], views[fast])
             for base in bases for slow, fast in (("R", "L"), ("L", "SL"))]
    failed = []
    pairs = []
    for slow, fast, slow_view, fast_view in steps:
        if slow not in slow_view or fast not in fast_view:
            failed.append(f"{slow} -> {fast}: not in the LEFs")
            continue
        for difference in differences(slow_view[slow], fast_view[fast]):
            failed.append(f"{slow} -> {fast}: {difference}")
        pairs.append((slow, fast))
    if failed:
        print("\n".join(f"vt_pairs: FAIL {line}" for line in failed))
        sys.exit(f"vt_pairs: {len(failed)} differences in {len(steps)} pairs")

    lines = ["set vt_faster [dict create \\"]
    lines += [f"  {slow} {fast} \\" for slow, fast in pairs]
    lines += ["]", "set vt_slower [dict create \\"]
    lines += [f"  {fast} {slow} \\" for slow, fast in pairs]
    lines += ["]", "set vt_twin $vt_slower"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"vt_pairs: {len(pairs)} pairs of {len(bases)} cells share footprint and pin shapes")


if __name__ == "__main__":
    main()
