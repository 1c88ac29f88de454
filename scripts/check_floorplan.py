#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION_PCT = 62.0
# placement adds scan ties, repair buffers and larger scan flops to a core
# that was sized from the synthesized netlist, so the placed figure may rise
# by a tenth of the target
UTILIZATION_GROWTH = 0.10
UTILIZATION_SLACK_PCT = 2.0
ASPECT = 1.4
# the outline snaps to the row height and the site width
ASPECT_TOLERANCE = 0.01
CHAIN_LIMIT = 800
CHANNEL_LIMIT_UM = 10.0
TILE_CHAINS = 4

LEVELS = {
    "tile": {"prefix": "TILE", "top_layer": 6},
    "top": {"prefix": "TOP", "top_layer": 7},
}

SRAM = "fakeregfile_128x64"
SRAM_ORIENTATIONS = {"N", "FN"}
LOWER_TILES = {"u_tile0", "u_tile1", "u_tile2", "u_tile3"}
UPPER_TILES = {"u_tile4", "u_tile5", "u_tile6", "u_tile7"}

ORIENTED_CORNERS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (-x, -y),
    "FN": lambda x, y, w, h: (-x, y),
    "FS": lambda x, y, w, h: (x, -y),
    "E": lambda x, y, w, h: (y, -x),
    "W": lambda x, y, w, h: (-y, x),
    "FE": lambda x, y, w, h: (y, x),
    "FW": lambda x, y, w, h: (-y, -x),
}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:14s} {detail}")
        if not ok:
            self.items.append(name)


def read_make_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name.strip())
    return int(match.group(1)) if match else None


def read_lef(paths):
    sizes = {}
    outputs = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "orient": placed.group(3) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else (0, 0, 0, 0),
        }
    elif section == "PINS":
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][words[1]] = {
            "special": "+ SPECIAL" in statement,
            "use": (re.search(r"\+ USE (\w+)", statement) or [None, "SIGNAL"])[1],
            "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "orient": placed.group(3) if placed else "N",
            "shapes": [(layer, [int(value) for value in box]) for layer, *box in shapes],
        }
    elif section == "NETS":
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            design["routed_layers"].add(layer)


def pin_boxes(pin):
    boxes = []
    x0, y0 = pin["at"]
    transform = ORIENTED_CORNERS[pin["orient"]]
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        corners = [transform(x, y, 0, 0) for x, y in ((x1, y1), (x2, y2))]
        xs = [x0 + x for x, _ in corners]
        ys = [y0 + y for _, y in corners]
        boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def component_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width * dbu, y + height * dbu)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_settings(failures, settings, level):
    prefix = LEVELS[level]["prefix"]
    top_layer = LEVELS[level]["top_layer"]
    if level == "tile":
        value = settings.get(f"{prefix}_UTILIZATION")
        failures.check(value is not None and float(value) == UTILIZATION_PCT, "set:util",
                       f"{prefix}_UTILIZATION = {value}, target {UTILIZATION_PCT:g}")
        value = settings.get(f"{prefix}_ASPECT")
        failures.check(value is not None and float(value) == ASPECT, "set:aspect",
                       f"{prefix}_ASPECT = {value}, target {ASPECT:g}")
    value = settings.get(f"{prefix}_SIGNAL_LAYERS")
    highest = layer_number(value.split("-")[-1]) if value else None
    failures.check(highest is not None and highest <= top_layer, "set:layers",
                   f"{prefix}_SIGNAL_LAYERS = {value}, at most M{top_layer}")
    value = settings.get(f"{prefix}_PIN_LAYER")
    if value is not None:
        failures.check(layer_number(value) is not None and layer_number(value) <= top_layer, "set:pin_layer",
                       f"{prefix}_PIN_LAYER = {value}, at most M{top_layer}")


def check_outline(failures, design, sizes, classes, level):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    width = (x2 - x1) / dbu
    height = (y2 - y1) / dbu
    if level == "tile":
        aspect = width / height
        failures.check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "aspect",
                       f"{width:.2f} x {height:.2f} um is {aspect:.3f}:1, target {ASPECT:g}:1 within {ASPECT_TOLERANCE:.0%}")

    core = 0.0
    for row in design["rows"]:
        site = row[2]
        count = int(row[7]) * int(row[9])
        site_width, site_height = sizes[site]
        core += count * site_width * site_height
    used = 0.0
    missing = set()
    for component in design["components"].values():
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        if classes.get(component["master"]) in ("FILLER", "FILL"):
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    failures.check(not missing, "lef", f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    if level == "tile" and core > 0:
        utilization = 100.0 * used / core
        highest = UTILIZATION_PCT * (1 + UTILIZATION_GROWTH)
        lowest = UTILIZATION_PCT - UTILIZATION_SLACK_PCT
        failures.check(lowest <= utilization <= highest, "utilization",
                       f"{utilization:.1f}% of {core:.0f} um2, allowed {lowest:.1f} to {highest:.1f}%")


def check_pins(failures, design, level):
    top_layer = LEVELS[level]["top_layer"]
    die_bottom = design["die"][1]
    off_edge = []
    high = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        boxes = pin_boxes(pin)
        for layer, _, bottom, _, _ in boxes:
            if layer_number(layer) is None or layer_number(layer) > top_layer:
                high.append(f"{name} on {layer}")
        if level == "tile" and not any(bottom == die_bottom for _, _, bottom, _, _ in boxes):
            off_edge.append(name)
    failures.check(not unplaced, "pins:placed", f"{len(unplaced)} signal pins unplaced {unplaced[:5]}")
    failures.check(not high, "pins:layers", f"{len(high)} pin shapes above M{top_layer} {high[:5]}")
    if level == "tile":
        failures.check(not off_edge, "pins:south", f"{len(off_edge)} signal pins off the south edge {off_edge[:5]}")


def check_routing_layers(failures, design, level):
    top_layer = LEVELS[level]["top_layer"]
    high = sorted(layer for layer in design["routed_layers"]
                  if layer_number(layer) is not None and layer_number(layer) > top_layer)
    routed = sorted(design["routed_layers"])
    failures.check(not high, "route:layers",
                   f"signal wiring on {', '.join(routed) if routed else 'no layer yet'}, at most M{top_layer}")


def check_macros(failures, design, sizes, classes):
    dbu = design["dbu"]
    macros = {name: component for name, component in design["components"].items()
              if classes.get(component["master"]) == "BLOCK"}
    wrong = []
    for name, component in macros.items():
        leaf = name.split(".")[-1].split("/")[-1]
        if component["master"] == SRAM and component["orient"] not in SRAM_ORIENTATIONS:
            wrong.append(f"{name} {component['orient']}")
        elif component["master"] == "hxe_tile":
            expected = "FS" if leaf in LOWER_TILES else "N" if leaf in UPPER_TILES else None
            if component["orient"] != expected:
                wrong.append(f"{name} {component['orient']}")
    srams = sum(1 for component in macros.values() if component["master"] == SRAM)
    tiles = sorted(name for name, component in macros.items() if component["master"] == "hxe_tile")
    failures.check(srams == 16 and len(tiles) == 8, "macros:count", f"{srams} SRAMs and {len(tiles)} tiles")
    failures.check(not wrong, "macros:orient", f"{len(wrong)} wrong {wrong[:5]}")

    keep_outs = []
    for name, component in macros.items():
        left, bottom, right, top = component["halo"]
        x1, y1, x2, y2 = component_box(component, sizes, dbu)
        keep_outs.append((name, (x1 - left, y1 - bottom, x2 + right, y2 + top)))
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["at"] is None or component["master"] not in sizes:
            continue
        box = component_box(component, sizes, dbu)
        for macro, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders.append(f"{name} in {macro}")
                break
    failures.check(not intruders, "keep_outs", f"{len(intruders)} cells inside a macro or its halo {intruders[:5]}")

    boxes = {name.split(".")[-1]: component_box(macros[name], sizes, dbu) for name in tiles}
    gaps = []
    for row in (sorted(LOWER_TILES), sorted(UPPER_TILES)):
        for west, east in zip(row, row[1:]):
            if west in boxes and east in boxes:
                gaps.append((f"{west}-{east}", (boxes[east][0] - boxes[west][2]) / dbu))
    wide = [f"{pair} {gap:.3f} um" for pair, gap in gaps if round(gap * dbu) > round(CHANNEL_LIMIT_UM * dbu)]
    failures.check(len(gaps) == 6 and not wide, "channels",
                   f"{len(gaps)} gaps between tiles, widest {max((gap for _, gap in gaps), default=0):.3f} um, "
                   f"at most {CHANNEL_LIMIT_UM:g} {wide[:3]}")


def check_chains(failures, design, outputs):
    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            master = "PIN" if instance == "PIN" else design["components"].get(instance, {}).get("master")
            if instance != "PIN" and pin in outputs.get(master, ()):
                drivers[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    chain_inputs = sorted(pin for pin in design["pins"] if pin.startswith("scan_in"))
    lengths = {}
    broken = []
    for port in chain_inputs:
        net = port
        length = 0
        seen = set()
        end = None
        while end is None:
            found = search_chain(net, loads, drivers, design, outputs)
            if found is None:
                end = "open"
            elif found[0] == "PIN":
                end = found[1]
            elif found in seen:
                end = "loop"
            else:
                seen.add(found)
                length += 1
                net = drivers.get((found, "QN")) or drivers.get((found, "Q"))
                if net is None:
                    end = "open"
        lengths[port] = length
        if not end.startswith("scan_out"):
            broken.append(f"{port} ends {end} after {length}")
    failures.check(bool(chain_inputs) and not broken, "scan:stitched",
                   f"{len(chain_inputs)} chains, {len(broken)} not stitched to a scan_out {broken[:3]}")
    longest = max(lengths.values(), default=0)
    failures.check(bool(lengths) and longest <= CHAIN_LIMIT, "scan:length",
                   f"longest chain {longest} flops, at most {CHAIN_LIMIT}")


def search_chain(net, loads, drivers, design, outputs, depth=32):
    """The next scan flop or scan_out port on a net, through buffers and inverters."""
    for instance, pin in loads.get(net, []):
        if instance == "PIN" and pin.startswith("scan_out"):
            return ("PIN", pin)
        if pin == "SI":
            return instance
        # a hardened block's chain is counted at its own level
        block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if block_input and instance != "PIN":
            onward = drivers.get((instance, f"scan_out[{block_input.group(1)}]"))
            return search_chain(onward, loads, drivers, design, outputs, depth) if onward else None
    if depth == 0:
        return None
    for instance, pin in loads.get(net, []):
        master = design["components"].get(instance, {}).get("master", "")
        if re.match(r"(BUF|INV|HB)", master) and pin == "A":
            found = search_chain(drivers.get((instance, "Y")), loads, drivers, design, outputs, depth - 1)
            if found is not None:
                return found
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--level", choices=sorted(LEVELS), default="tile")
    parser.add_argument("--settings", required=True, help="the level's flow settings (make syntax)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's cells")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "asap7_tech_1x_201209.lef")] + arguments.lef
    if arguments.level == "top":
        lefs.append(os.path.join(platform, f"{SRAM}.lef"))
    sizes, outputs, classes = read_lef(lefs)
    sizes.update(read_sites(lefs))
    design = read_def(arguments.def_file)
    failures = Failures()

    check_settings(failures, read_make_settings(arguments.settings), arguments.level)
    check_outline(failures, design, sizes, classes, arguments.level)
    check_pins(failures, design, arguments.level)
    check_routing_layers(failures, design, arguments.level)
    if arguments.level == "top":
        check_macros(failures, design, sizes, classes)
    check_chains(failures, design, outputs)

    if failures.items:
        print(f"FLOORPLAN FAIL: {', '.join(failures.items)}")
        return 1
    print("FLOORPLAN PASS")
    return 0


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
    return sites


if __name__ == "__main__":
    sys.exit(main())
