#!/usr/bin/env python3
"""Check the tie pairs of the revision field in the top's netlist.

Net u_regs.u_core.revision[N] must be driven by u_regs.u_core.g_rev[N].u_bit.u_hi
where bit N of REVISION is 1, by .u_lo where it is 0, and the other cell's
output must be open. REVISION is read from the RTL file unless --revision
gives it.
"""

import argparse
import re
import sys

BITS = 8
PREFIX = "u_regs.u_core"
REVISION = re.compile(r"localparam\s+logic\s+\[7:0\]\s+REVISION\s*=\s*8'h([0-9A-Fa-f]{1,2})\s*;")
DECLARATION = re.compile(r"(input|output|inout|wire|reg|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(,|$)")
ASSIGN = re.compile(r"assign\s+(.+?)\s*=\s*(.+)$", re.S)


class CheckError(Exception):
    pass


def name(text):
    return text.strip().lstrip("\\").strip()


def read_revision(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    values = REVISION.findall(text)
    if len(values) != 1:
        raise CheckError(f"{path}: {len(values)} definitions of REVISION, expected one")
    return int(values[0], 16)


def read_netlist(path, top):
    """Returns {instance: (cell, {pin: net})} and the nets named in assigns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    statements = module.group(1).split(";")
    instances, assigned = {}, set()
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigned.update(name(side) for side in match.groups())
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: unread statement: {' '.join(statement.split())[:120]}")
        body = match.group(3)
        if CONNECTION.sub("", body).strip(", \t\n"):
            raise CheckError(f"{path}: unread connections of {name(match.group(2))}")
        pins = {pin: net.strip() for pin, net, _ in CONNECTION.findall(body) if net.strip()}
        instances[name(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise CheckError(f"{path}: no instances in {top}")
    return instances, assigned


def check(instances, assigned, revision):
    loads = {}
    for instance, (cell, pins) in instances.items():
        for pin, value in pins.items():
            for net in value.strip("{}").split(","):
                loads.setdefault(name(net), []).append(f"{instance}/{pin}")

    faults = []
    cells = 0
    for bit in range(BITS):
        net = f"{PREFIX}.revision[{bit}]"
        chosen = "u_hi" if revision >> bit & 1 else "u_lo"
        found = {}
        for kind, family, pin in (("u_hi", "TIEHI", "H"), ("u_lo", "TIELO", "L")):
            instance = f"{PREFIX}.g_rev[{bit}].u_bit.{kind}"
            if instance not in instances:
                faults.append(f"bit {bit}: {instance} is missing")
                continue
            cell, pins = instances[instance]
            if not cell.startswith(family):
                faults.append(f"bit {bit}: {instance} is a {cell}, not a {family} cell")
                continue
            cells += 1
            found[kind] = (instance, cell, name(pins[pin]) if pin in pins else None)
        if len(found) < 2:
            continue

        instance, cell, driven = found[chosen]
        other, _, open_net = found["u_lo" if chosen == "u_hi" else "u_hi"]
        readers = [load for load in loads.get(net, []) if not load.startswith(instance + "/")]
        if driven != net:
            faults.append(f"bit {bit}: {net} is not driven by {instance} (its output is on {driven or 'no net'})")
        elif not readers:
            faults.append(f"bit {bit}: nothing reads {net}")
        elif open_net is not None and len(loads.get(open_net, [])) > 1:
            faults.append(f"bit {bit}: the output of {other} is not open (net {open_net})")
        elif net in assigned:
            faults.append(f"bit {bit}: {net} is joined to another net by an assign")
        else:
            pins = "pin" if len(readers) == 1 else "pins"
            print(f"bit {bit}: {net} from {instance} ({cell}), read by {len(readers)} {pins}")
    return cells, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="the RTL file that defines REVISION")
    parser.add_argument("--revision", help="a value in hex in place of the RTL's")
    parser.add_argument("--top", default="hxe_top")
    arguments = parser.parse_args()

    try:
        revision = read_revision(arguments.rtl)
        if arguments.revision is not None:
            revision = int(arguments.revision, 16)
        instances, assigned = read_netlist(arguments.netlist, arguments.top)
    except (CheckError, ValueError) as error:
        print(f"FAIL revision check: {error}")
        return 1

    cells, faults = check(instances, assigned, revision)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL revision {revision:02x} in {arguments.netlist}: {len(faults)} faults, {cells} of {2 * BITS} tie cells")
        return 1
    print(f"PASS revision {revision:02x} in {arguments.netlist}: {cells} tie cells, every bit from the cell it selects")
    return 0


if __name__ == "__main__":
    sys.exit(main())
