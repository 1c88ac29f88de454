#!/usr/bin/env python3
"""Enable mutants of the functional clock gates (hxe_clock_gate instances) of an RTL copy.

'list' names every mutant of the copy, one a line. 'apply' writes one mutant
into the copy: the enable tied high or low, delayed by one cycle of the
gate's clock, or with one term of its expression dropped. An enable that is
a single signal is followed to its continuous assignment in the same file
for the terms, and so is a flop with a single load.
"""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"\bhxe_clock_gate\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\)\s*;", re.S)


class MutantError(Exception):
    pass


def connections(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise MutantError(f"unbalanced connection of .{match.group(1)}")
        pins[match.group(1)] = (match.end(), position - 1)
    return pins


def split_terms(expression):
    """Splits an expression at its outermost operator of the loosest binding among || && | &."""
    text = expression.strip()
    while text.startswith("(") and matching(text, 0) == len(text) - 1:
        text = text[1:-1].strip()
    for operator in ("||", "&&", "|", "&"):
        terms = []
        depth = 0
        start = 0
        index = 0
        while index < len(text):
            character = text[index]
            if character in "([{":
                depth += 1
            elif character in ")]}":
                depth -= 1
            elif depth == 0 and text.startswith(operator, index):
                doubled = operator in ("|", "&") and (text[index + 1:index + 2] == operator or text[index - 1:index] in "|&")
                if not doubled and not (operator in ("|", "&") and index == start):
                    terms.append(text[start:index].strip())
                    start = index + len(operator)
                    index += len(operator)
                    continue
            index += 1
        if terms:
            terms.append(text[start:].strip())
            return operator, terms
    return None, [text]


def matching(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
    return -1


def gates(source):
    """Returns [(file, instance, clock, enable)] of the functional gates, the test clock's left out."""
    found = []
    for path in sorted((source / "rtl").glob("*.sv")):
        if path.name == "hxe_test_clock.sv":
            continue
        text = path.read_text()
        for match in INSTANCE.finditer(text):
            pins = connections(match.group(2))
            if "enable" not in pins or "clk" not in pins:
                raise MutantError(f"{path}: {match.group(1)} has no enable or clk connection")
            body = match.group(2)
            found.append((path, match.group(1), body[slice(*pins["clk"])].strip(), body[slice(*pins["enable"])].strip()))
    if not found:
        raise MutantError(f"no functional clock gate in {source}/rtl")
    return found


def enable_terms(path, enable):
    """The terms of an enable, through the assignment of a single signal. Returns (text, span, terms)."""
    text = path.read_text()
    operator, terms = split_terms(enable)
    if operator is None and re.fullmatch(r"[A-Za-z_]\w*", enable):
        assign = re.search(r"\bassign\s+" + re.escape(enable) + r"\s*=\s*(.*?);", text, re.S)
        loads = list(re.finditer(r"(?<![.\w])" + re.escape(enable) + r"\s*<=\s*(.*?);", text, re.S))
        source = assign or (loads[0] if len(loads) == 1 else None)
        if source:
            operator, terms = split_terms(source.group(1))
            return operator, terms, source.span(1)
    return operator, terms, None


def mutants(source):
    names = []
    for path, instance, _, enable in gates(source):
        operator, terms, _ = enable_terms(path, enable)
        names += [f"{path.name}:{instance}:{kind}" for kind in ("high", "low", "delay")]
        if operator:
            names += [f"{path.name}:{instance}:drop{number}" for number in range(len(terms))]
    return names


def apply(source, name):
    try:
        file_name, instance, kind = name.split(":")
    except ValueError:
        raise MutantError(f"cannot read the mutant {name}")
    chosen = [gate for gate in gates(source) if gate[0].name == file_name and gate[1] == instance]
    if len(chosen) != 1:
        raise MutantError(f"{len(chosen)} gates {instance} in {file_name}")
    path, _, clock, enable = chosen[0]
    text = path.read_text()
    match = [m for m in INSTANCE.finditer(text) if m.group(1) == instance][0]
    pins = connections(match.group(2))
    start, end = (match.start(2) + offset for offset in pins["enable"])

    if kind in ("high", "low", "delay"):
        replacement = {"high": "1'b1", "low": "1'b0", "delay": f"{instance}_enable_late"}[kind]
        text = text[:start] + replacement + text[end:]
        if kind == "delay":
            late = (f"  logic {instance}_enable_late;\n\n"
                    f"  always_ff @(posedge {clock}) {instance}_enable_late <= {enable};\n\n")
            line = text.rfind("\n", 0, match.start()) + 1
            text = text[:line] + late + text[line:]
    elif kind.startswith("drop") and kind[4:].isdigit():
        operator, terms, span = enable_terms(path, enable)
        number = int(kind[4:])
        if operator is None or number >= len(terms):
            raise MutantError(f"{instance} has no term {number} in its enable")
        kept = f" {operator} ".join(term for index, term in enumerate(terms) if index != number)
        if span is None:
            span = (start, end)
        text = text[:span[0]] + f"({kept})" + text[span[1]:]
    else:
        raise MutantError(f"unknown mutant kind {kind}")
    path.write_text(text)
    print(f"mutant {name}: {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["list", "apply"])
    parser.add_argument("source", type=pathlib.Path, help="RTL copy, with rtl/ in it")
    parser.add_argument("mutant", nargs="?", help="mutant to apply, as FILE:INSTANCE:KIND")
    args = parser.parse_args()
    try:
        if args.command == "list":
            print("\n".join(mutants(args.source)))
        else:
            if not args.mutant:
                raise MutantError("no mutant named")
            apply(args.source, args.mutant)
    except MutantError as error:
        print(f"FAIL mutants: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
