import argparse
import re
import sys


def paths(text, kind=None):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.lstrip().startswith("Startpoint: "):
            continue
        if kind is not None:
            found = re.search(r"^Path Type: (max|min)$", block, re.M)
            if not found:
                sys.exit("FAIL worst path: a path without a 'Path Type' line, so --type cannot be applied")
            if found.group(1) != kind:
                continue
        found = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found:
            continue
        end = block.index(found.group(0)) + len(found.group(0))
        yield float(found.group(1)), block[:end].strip("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    parser.add_argument("--section", help="read only the part of each report after this line, up to the next line that ends with the same words")
    parser.add_argument("--type", choices=["max", "min"], help="read only paths of this type (max: setup, min: hold)")
    args = parser.parse_args()
    best = None
    for name in args.report:
        try:
            text = open(name).read()
        except OSError as error:
            sys.exit(f"FAIL worst path: cannot read {name}: {error}")
        if args.section:
            start = text.find(args.section + "\n")
            if start < 0:
                sys.exit(f"FAIL worst path: no line '{args.section}' in {name}")
            text = text[start + len(args.section) + 1:]
            tail = " ".join(args.section.split()[1:])
            stop = text.find(tail)
            text = text if stop < 0 else text[:stop]
        for slack, block in paths(text, args.type):
            if best is None or slack < best[0]:
                best = (slack, name, block)
    if best is None:
        sys.exit(f"FAIL worst path: no path with a slack line in {' '.join(args.report)}")
    print(f"## {best[1]}")
    print(best[2])


main()
