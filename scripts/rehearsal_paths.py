#!/usr/bin/env python3
"""Print the worst sign-off slack at the endpoints that a metal-only change touched.

Usage: rehearsal_paths.py NETLIST ECO_REPORT CHANGES RUN_DIR... [--start RUN_DIR...]

NETLIST is the stage's final.v, ECO_REPORT its reports/metal_eco.tsv and
CHANGES the change list. The touched cells are the spares of the report and
the cells that the list connects. From each, the script follows the
netlist forward through combinational cells to the register pins and
output ports that it reaches (a register that the list connects, and the D
pin of a spare flop, are endpoints themselves), and prints, for each RUN_DIR of a sign-off
timing run, the worst setup slack over the modes at SS and the worst hold
slack over the modes at SS and FF (timing/MODE/CORNER/sta.tsv), in ps.
For each spare flop it then prints the clock arrival at the sinks of its
leaf in the main mode at SS, least, most and their spread, and the flop's
own. The runs after --start are of the layout before the change: they show
the same figures where the start has them. The script fails when a touched
cell is missing from the netlist, when an endpoint or sink has no figure in
a run after the change, and when a run holds no timing.
"""

import collections
import csv
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|ASYNC|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(pathlib.Path(path).read_text()):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    return cells, loads


def touched_cells(report, changes):
    touched = []
    with open(report) as handle:
        touched += [(row["spare"], None) for row in csv.DictReader(handle, delimiter="\t")]
    for line in pathlib.Path(changes).read_text().splitlines():
        words = line.split("#")[0].split()
        if words and words[0] == "connect":
            touched.append((words[1], words[2]))
    return list(dict.fromkeys(touched))


def endpoints(cells, loads, start):
    found = set()
    pending = [start]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            if not loads[net]:
                found.add(net)
            for load, load_pin in loads[net]:
                if SEQUENTIAL.match(cells[load][0]):
                    found.add(f"{load}/{load_pin}")
                else:
                    pending.append(load)
    return found


def read_timing(run):
    setup = {}
    hold = {}
    arrival = {}
    files = sorted(pathlib.Path(run).glob("timing/*/*/sta.tsv"))
    if not files:
        sys.exit(f"rehearsal_paths: {run} holds no timing")
    for path in files:
        corner = path.parent.name
        mode = path.parent.parent.name
        with open(path) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if len(row) >= 4 and row[0] == "sink" and corner == "SS":
                    arrival.setdefault(mode, {})[row[2]] = float(row[3]) * 1000
                if len(row) < 6 or row[0] != "slack":
                    continue
                slack = float(row[4]) * 1000
                if row[1] == "max" and corner == "SS":
                    setup[row[5]] = min(setup.get(row[5], slack), slack)
                elif row[1] == "min" and corner in ("SS", "FF"):
                    hold[row[5]] = min(hold.get(row[5], slack), slack)
    return setup, hold, arrival


def figure(table, key, after):
    if key in table:
        return f"{table[key]:.1f}", 0
    return "none", 1 if after else 0


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    runs_after = argv[4:]
    runs_before = []
    if "--start" in runs_after:
        place = runs_after.index("--start")
        runs_before = runs_after[place + 1:]
        runs_after = runs_after[:place]
    if not runs_after:
        sys.exit(__doc__)
    cells, loads = read_netlist(argv[1])
    reached = collections.defaultdict(set)
    for name, pin in touched_cells(argv[2], argv[3]):
        if name not in cells:
            sys.exit(f"rehearsal_paths: {name} is not in {argv[1]}")
        if pin and SEQUENTIAL.match(cells[name][0]):
            reached[f"{name}/{pin}"].add(name)
            continue
        if SEQUENTIAL.match(cells[name][0]):
            reached[f"{name}/D"].add(name)
        for endpoint in endpoints(cells, loads, name):
            reached[endpoint].add(name)
    runs = [(run, run in runs_after, *read_timing(run)) for run in runs_before + runs_after]
    missing = 0
    print("endpoint\ttouched cells\t" + "\t".join(f"{pathlib.Path(run).name} setup\thold" for run, *_ in runs))
    for endpoint in sorted(reached):
        figures = []
        for run, after, setup, hold, _ in runs:
            for table in (setup, hold):
                text, lost = figure(table, endpoint, after)
                figures.append(text)
                missing += lost
        print(f"{endpoint}\t{' '.join(sorted(reached[endpoint]))}\t" + "\t".join(figures))

    spares = [name for name, pin in touched_cells(argv[2], argv[3])
              if pin is None and SEQUENTIAL.match(cells[name][0])]
    for spare in spares:
        leaf = cells[spare][1].get("CLK")
        sinks = [f"{cell}/{pin}" for cell, pin in loads[leaf]
                 if pin == "CLK" and SEQUENTIAL.match(cells[cell][0]) and cell != spare]
        print(f"\nleaf {leaf} of {spare}: {len(sinks)} other sinks")
        print("run\tmode\tleast\tmost\tspread\tspare")
        for run, after, _, _, arrival in runs:
            mode = "func" if "func" in arrival else sorted(arrival)[0]
            times = [arrival[mode][sink] for sink in sinks if sink in arrival[mode]]
            if len(times) < len(sinks):
                missing += (len(sinks) - len(times)) if after else 0
            if not times:
                print(f"{pathlib.Path(run).name}\t{mode}\tnone\tnone\tnone\tnone")
                continue
            own, lost = figure(arrival[mode], f"{spare}/CLK", after)
            missing += lost
            print(f"{pathlib.Path(run).name}\t{mode}\t{min(times):.1f}\t{max(times):.1f}\t"
                  f"{max(times) - min(times):.1f}\t{own}")
    if missing:
        sys.exit(f"rehearsal_paths: {missing} figures missing")


if __name__ == "__main__":
    main(sys.argv)
