#!/usr/bin/env python3
"""Compares two port dumps of hxe_top, written by tests/gating/hxe_port_probe.sv."""

import argparse
import collections
import re
import sys


class CompareError(Exception):
    pass


def top_ports(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+hxe_top\b.*?\)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CompareError(f"no port list of hxe_top in {path}")
    names = re.findall(r"(?:input|output|inout)\b[^,]*?(\w+)\s*(?:,|$)", header.group(1).strip())
    if not names:
        raise CompareError(f"no ports in the header of hxe_top in {path}")
    return names


class Dump:
    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise CompareError(f"cannot read {path}: {error.strerror}")
        self.fields = []
        self.number = 0
        self.pending = None
        self.end = None
        while True:
            line = self.read_line()
            if line is None:
                raise CompareError(f"{path} ends before its samples")
            if not line.startswith("ports "):
                self.pending = line
                break
            for field in line.split()[1:]:
                name, width = field.split(":")
                self.fields.append((name, int(width)))
        self.width = sum(width for _, width in self.fields)

    def read_line(self):
        line = self.handle.readline()
        if not line:
            return None
        self.number += 1
        return line.rstrip("\n")

    def samples(self):
        """Yields (domain, cycle, bits) for each sample line and keeps the cycle counts of the end line."""
        line, self.pending = self.pending, None
        while line is not None:
            fields = line.split()
            if fields[:1] == ["end"]:
                if len(fields) != 5 or fields[1::2] != ["core", "reg"] or not all(f.isdigit() for f in fields[2::2]):
                    raise CompareError(f"{self.path}:{self.number}: cannot read '{line}'")
                if self.read_line() is not None:
                    raise CompareError(f"{self.path}:{self.number}: lines after the end line")
                self.end = int(fields[2]), int(fields[4])
                return
            if (len(fields) != 3 or fields[0] not in ("core", "reg") or not fields[1].isdigit()
                    or len(fields[2]) != self.width or set(fields[2]) - set("01xz")):
                raise CompareError(f"{self.path}:{self.number}: cannot read the sample line")
            yield fields[0], int(fields[1]), fields[2]
            line = self.read_line()
        raise CompareError(f"{self.path} has no end line, so its run did not finish")


def port_slices(fields):
    slices = []
    position = 0
    for name, width in fields:
        slices.append((name, position, position + width))
        position += width
    return slices


def load(dump):
    """The sample lines of a dump by domain, as [(cycle, bits)]."""
    lines = {"core": [], "reg": []}
    for domain, cycle, bits in dump.samples():
        lines[domain].append((cycle, bits))
    return lines


def compare(reference, candidate, allowed):
    """Compares every cycle of both domains. Returns the end counts and, by port, the differing samples as
    [domain, count, first cycle, last cycle, first values], leaving out the value pairs that are allowed."""
    first, second = load(reference), load(candidate)
    slices = port_slices(reference.fields)
    found = collections.OrderedDict()
    accepted = collections.Counter()
    for number, domain in enumerate(("core", "reg")):
        cycles = min(reference.end[number], candidate.end[number])
        a, b = first[domain], second[domain]
        if not a or not b or a[0][0] != 0 or b[0][0] != 0:
            raise CompareError(f"no first {domain} sample")
        ia = ib = 0
        cycle = 0
        while cycle < cycles:
            while ia + 1 < len(a) and a[ia + 1][0] <= cycle:
                ia += 1
            while ib + 1 < len(b) and b[ib + 1][0] <= cycle:
                ib += 1
            following = min([line[0] for line in (a[ia + 1:ia + 2] + b[ib + 1:ib + 2])] + [cycles])
            span = following - cycle
            one, two = a[ia][1], b[ib][1]
            if one != two:
                for name, low, high in slices:
                    if one[low:high] == two[low:high]:
                        continue
                    pair = (one[low:high], two[low:high])
                    if pair in allowed.get(name, ()):
                        accepted[name] += span
                        continue
                    entry = found.setdefault((name, domain), [domain, 0, cycle, cycle, pair])
                    entry[1] += span
                    entry[3] = following - 1
            cycle = following
    return tuple(map(min, zip(reference.end, candidate.end))), found, accepted


def identifier(path):
    """The ID register's value, ENGINE_ID with REVISION in its low byte, of a copy's hxe_regs_core.sv."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    engine = re.search(r"\bENGINE_ID\s*=\s*32'h([0-9a-fA-F_]+)\s*;", text)
    revision = re.search(r"\bREVISION\s*=\s*8'h([0-9a-fA-F]+)\s*;", text)
    if not engine or not revision:
        raise CompareError(f"no ENGINE_ID or REVISION in {path}")
    return f"{int(engine.group(1).replace('_', ''), 16) >> 8:06x}{int(revision.group(1), 16):02x}"


def allowances(texts, fields):
    """Value pairs a port may take in the two runs, from NAME=HEX:HEX."""
    widths = dict(fields)
    allowed = collections.defaultdict(set)
    for text in texts:
        match = re.fullmatch(r"(\w+)=([0-9a-fA-F]+):([0-9a-fA-F]+)", text)
        if not match or match.group(1) not in widths:
            raise CompareError(f"cannot read the allowance {text}")
        width = widths[match.group(1)]
        allowed[match.group(1)].add(tuple(format(int(value, 16), f"0{width}b") for value in match.groups()[1:]))
    return allowed


def bench_verdict(path):
    """The bench's verdict line in a run's log, or the simulator's last words when there is none."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if len(verdicts) != 1:
        tail = " | ".join(lines[-3:])
        raise CompareError(f"the run of {path} gave {len(verdicts)} bench verdicts, ending '{tail}'")
    return verdicts[0].split(" ", 1)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="bench case of the dumps")
    parser.add_argument("--rtl", nargs=2, required=True, metavar="HXE_TOP", help="hxe_top.sv of both releases")
    parser.add_argument("--names", nargs=2, default=["1.5", "2.0"], help="names of the releases")
    parser.add_argument("--allow", action="append", default=[], metavar="PORT=HEX:HEX",
                        help="a pair of values that a port may take in the two runs")
    parser.add_argument("--regs", nargs=2, metavar="HXE_REGS_CORE",
                        help="hxe_regs_core.sv of both releases, whose ID values reg_rdata may show in the two runs")
    parser.add_argument("--logs", nargs=2, required=True, metavar="LOG", help="simulation logs of both releases")
    parser.add_argument("reference", help="dump of the first release")
    parser.add_argument("candidate", help="dump of the second release")
    args = parser.parse_args()

    label = f"{args.names[0]} and {args.names[1]}"
    try:
        verdicts = [bench_verdict(path) for path in args.logs]
        for path in args.rtl:
            reference = Dump(args.reference)
            if sorted(top_ports(path)) != sorted(name for name, _ in reference.fields):
                raise CompareError(f"the probe samples {len(reference.fields)} ports, which are not those of {path}")
        reference = Dump(args.reference)
        candidate = Dump(args.candidate)
        if reference.fields != candidate.fields:
            raise CompareError("the dumps hold different ports")
        if args.regs:
            identifiers = [identifier(path) for path in args.regs]
            if identifiers[0] != identifiers[1]:
                args.allow.append(f"reg_rdata={identifiers[0]}:{identifiers[1]}")
        allowed = allowances(args.allow, reference.fields)
        (core_cycles, reg_cycles), found, accepted = compare(reference, candidate, allowed)
    except CompareError as error:
        print(f"FAIL ports {args.case}: cannot compare, {error}")
        return 1
    if core_cycles == 0 or reg_cycles == 0:
        print(f"FAIL ports {args.case}: no cycles in the dumps")
        return 1
    bench = f"bench {verdicts[0]}" if verdicts[0] == verdicts[1] else f"bench {verdicts[0]} against {verdicts[1]}"
    cycles = f"{core_cycles} core_clk and {reg_cycles} reg_clk cycles"
    allowed_note = "".join(f", {count} samples of {name} at an allowed pair" for name, count in accepted.items())
    if reference.end != candidate.end:
        found[("the end of the run", "core")] = ["core", 0, 0, 0, ("", "")]
        print(f"  the runs end after {reference.end[0]} and {candidate.end[0]} core cycles, "
              f"{reference.end[1]} and {candidate.end[1]} reg cycles")
    if found:
        for (name, domain), (_, count, first, last, (one, two)) in found.items():
            if not count:
                continue
            values = f"{one} / {two}" if len(one) <= 32 else f"{sum(x != y for x, y in zip(one, two))} bits"
            print(f"  {name} differs in {count} {domain} samples, cycles {first} to {last}, first {values}")
        ports = ", ".join(sorted({name for name, _ in found}))
        print(f"FAIL ports {args.case}: {label} differ at {ports} in {cycles}{allowed_note}, {bench}")
        return 1
    verdict = "PASS" if verdicts[0] == verdicts[1] else "FAIL"
    print(f"{verdict} ports {args.case}: {label} equal in {cycles}, {len(reference.fields)} ports{allowed_note}, {bench}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
