#!/usr/bin/env python3
"""Compares two port dumps of hxe_top, written by tests/gating/hxe_port_probe.sv."""

import argparse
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


def differences(fields, first, second):
    """Names the ports, with their bits, where two samples differ."""
    named = []
    position = 0
    for name, width in fields:
        a, b = first[position:position + width], second[position:position + width]
        if a != b:
            bits = [width - 1 - index for index in range(width) if a[index] != b[index]]
            where = f"[{bits[0]}]" if width > 1 and len(bits) == 1 else f" ({len(bits)} bits)" if width > 1 else ""
            named.append(f"{name}{where} {a if width <= 32 else '...'} / {b if width <= 32 else '...'}")
        position += width
    return "; ".join(named)


def compare(reference, candidate):
    """Returns the compared cycle counts, or raises CompareError at the first sample that differs.

    A line stands only where its domain's sample changed, so the runs are equal
    exactly when their lines are."""
    held = {"core": None, "reg": None}
    first_samples = reference.samples()
    second_samples = candidate.samples()
    while True:
        a = next(first_samples, None)
        b = next(second_samples, None)
        if a is None or b is None:
            break
        if a[:2] == b[:2] and a[2] == b[2]:
            held[a[0]] = a[2]
            continue
        if a[:2] == b[:2]:
            raise CompareError(f"{a[0]} cycle {a[1]}: {differences(reference.fields, a[2], b[2])}")
        if a[0] == b[0] and held[a[0]] is not None:
            if a[1] < b[1]:
                raise CompareError(f"{a[0]} cycle {a[1]}: {differences(reference.fields, a[2], held[a[0]])}")
            raise CompareError(f"{b[0]} cycle {b[1]}: {differences(reference.fields, held[b[0]], b[2])}")
        raise CompareError(f"{a[0]} cycle {a[1]} of the first run and {b[0]} cycle {b[1]} of the second: "
                           "a change of one run is missing in the other")
    if a is not None or b is not None:
        line = a if a is not None else b
        raise CompareError(f"{line[0]} cycle {line[1]}: one run ends before this change")
    if reference.end != candidate.end:
        raise CompareError(f"the end of the runs, after {reference.end[0]} and {candidate.end[0]} core cycles and "
                           f"{reference.end[1]} and {candidate.end[1]} reg cycles")
    return reference.end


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
    parser.add_argument("--logs", nargs=2, required=True, metavar="LOG", help="simulation logs of both releases")
    parser.add_argument("reference", help="dump of the first release")
    parser.add_argument("candidate", help="dump of the second release")
    args = parser.parse_args()

    label = f"{args.names[0]} and {args.names[1]}"
    try:
        verdicts = [bench_verdict(path) for path in args.logs]
    except CompareError as error:
        print(f"FAIL ports {args.case}: {error}")
        return 1
    try:
        for path in args.rtl:
            reference = Dump(args.reference)
            if sorted(top_ports(path)) != sorted(name for name, _ in reference.fields):
                raise CompareError(f"the probe samples {len(reference.fields)} ports, which are not those of {path}")
        reference = Dump(args.reference)
        candidate = Dump(args.candidate)
        if reference.fields != candidate.fields:
            raise CompareError("the dumps hold different ports")
        core_cycles, reg_cycles = compare(reference, candidate)
    except CompareError as error:
        print(f"FAIL ports {args.case}: {label} differ at {error}")
        return 1
    if core_cycles == 0 or reg_cycles == 0:
        print(f"FAIL ports {args.case}: no cycles in the dumps")
        return 1
    bench = f"bench {verdicts[0]}" if verdicts[0] == verdicts[1] else f"bench {verdicts[0]} against {verdicts[1]}"
    verdict = "PASS" if verdicts[0] == verdicts[1] else "FAIL"
    print(f"{verdict} ports {args.case}: {label} equal in {core_cycles} core_clk and {reg_cycles} reg_clk cycles, "
          f"{len(reference.fields)} ports, {bench}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
