#!/usr/bin/env python3
"""Write the fan-in cones of changed registers as a patch for the layout.

Usage: eco_cone.py NETLIST TOP OUT.tcl REGISTER... -- LEF...

NETLIST is the synthesized netlist of the changed RTL. For each REGISTER
(its RTL name, such as u_coef.cfg_valid_q; a vector's name takes every
bit) the cone of its data pin is
traced back to ports and register outputs. OUT.tcl sets two lists for the
ECO script: eco_cells, the cone's cells with their connections, and
eco_registers, each register's data pin and what drives it. A cone's
inner nets are named eco_net_N; its leaves are given as {port NAME} or
{register RTL_NAME PIN}. A register that matches no flop is an error.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def rtl_name(instance):
    return SUFFIX.sub("", instance.lstrip("\\").rstrip())


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path, top):
    cells, ports = {}, set()
    inside = False
    current = None
    for line in open(path):
        line = line.split("//")[0].rstrip()
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        match = PORT.match(line)
        if match:
            kind, high, low, name = match.groups()
            if kind == "input":
                if high is None:
                    ports.add(name)
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports.add(f"{name}[{bit}]")
            continue
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "reg"):
                current = match.group(2).strip()
                cells[current] = {"master": match.group(1), "pins": {}}
            elif line.strip().startswith("assign "):
                sys.exit(f"eco_cone: assign statements are not handled: {line.strip()}")
            continue
        if line.strip() == ");":
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            sys.exit(f"eco_cone: unread line in {current}: {line.strip()}")
        net = match.group(2).strip()
        if net:
            cells[current]["pins"][match.group(1)] = net
    if not cells:
        sys.exit(f"eco_cone: no cells of {top} in {path}")
    return cells, ports


def main(argv):
    if "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    args, lefs = argv[1:split], argv[split + 1:]
    if len(args) < 4 or not lefs:
        sys.exit(__doc__)
    netlist, top, out, registers = args[0], args[1], args[2], args[3:]
    outputs = read_lef_outputs(lefs)
    cells, ports = read_netlist(netlist, top)

    drivers = {}
    for name, cell in cells.items():
        if cell["master"] not in outputs:
            sys.exit(f"eco_cone: no LEF view of {cell['master']}")
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["master"]]:
                drivers[net] = (name, pin)
    flops = {name for name, cell in cells.items() if "CLK" in cell["pins"]}

    cone_cells, inner, reg_lines = [], {}, []

    def leaf(net):
        if net in ports:
            return f"{{port {{{net}}}}}"
        if net not in drivers:
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = drivers[net]
        if name in flops:
            return f"{{register {{{rtl_name(name)}}} {pin}}}"
        return None

    def trace(net):
        found = leaf(net)
        if found:
            return found
        if net not in inner:
            inner[net] = f"eco_net_{len(inner)}"
            name, _ = drivers[net]
            pins = []
            for pin, pin_net in sorted(cells[name]["pins"].items()):
                if pin_net == net:
                    pins.append(f"{pin} {{net {inner[net]}}}")
                else:
                    pins.append(f"{pin} {trace(pin_net)}")
            cone_cells.append(f"  {{{{eco_{len(cone_cells)}}} {cells[name]['master']} {{{' '.join(pins)}}}}}")
        return f"{{net {inner[net]}}}"

    for register in registers:
        matches = sorted(name for name in flops
                         if re.fullmatch(re.escape(register) + r"(\[\d+\])*", rtl_name(name)))
        if not matches:
            sys.exit(f"eco_cone: {register} matches no flop")
        for name in matches:
            cell = cells[name]
            if "D" not in cell["pins"]:
                sys.exit(f"eco_cone: {name} has no data pin")
            reg_lines.append(f"  {{{{{rtl_name(name)}}} D {trace(cell['pins']['D'])}}}")

    with open(out, "w") as handle:
        handle.write(f"# written by scripts/eco_cone.py from {netlist}\n")
        handle.write("set eco_cells {\n" + "\n".join(cone_cells) + "\n}\n")
        handle.write("set eco_registers {\n" + "\n".join(reg_lines) + "\n}\n")
    print(f"eco_cone: {len(registers)} registers, {len(cone_cells)} cells, {len(inner)} inner nets")


if __name__ == "__main__":
    main(sys.argv)
