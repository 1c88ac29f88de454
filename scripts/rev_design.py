#!/usr/bin/env python3
"""Write a design description whose RTL and bench come from the 1.3 copy.

Usage: rev_design.py DESIGN.json SOURCE_DIR OUT.json [--before NAME FILE]... [--bench FILE]...
                     [--design NAME FILE]...

Files under rtl/, tb/ or tests/sim/ are taken from SOURCE_DIR, as in
eco_design.py. --before puts FILE in front of NAME in every list that holds
NAME, so a new module reaches the design and any bench that lists the RTL
itself. --bench puts FILE in front of the bench's last file. A NAME that no
list holds is an error, and so is a design without a bench. --design puts
FILE in front of NAME in the design's list alone and takes it out of the
bench's, for a module that moves into the design from the bench. NAME must be
in the design's list.
"""

import json
import pathlib
import sys

from eco_design import moved


def options(words):
    before, bench, into_design = [], [], []
    index = 0
    while index < len(words):
        if words[index] == "--before" and index + 2 < len(words):
            before.append((words[index + 1], words[index + 2]))
            index += 3
        elif words[index] == "--design" and index + 2 < len(words):
            into_design.append((words[index + 1], words[index + 2]))
            index += 3
        elif words[index] == "--bench" and index + 1 < len(words):
            bench.append(words[index + 1])
            index += 2
        else:
            sys.exit(__doc__)
    return before, bench, into_design


def insert(files, name, new):
    if name not in files:
        return files, False
    place = files.index(name)
    return files[:place] + [new] + files[place:], True


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    before, bench_files, into_design = options(argv[4:])
    design = json.loads(pathlib.Path(argv[1]).read_text())
    source = argv[2]
    bench = design.get("bench")
    if not bench:
        sys.exit(f"rev_design: {argv[1]} has no bench")

    for name, new in before:
        found = False
        for holder in (design, bench):
            holder["files"], here = insert(holder["files"], name, new)
            found = found or here
        if not found:
            sys.exit(f"rev_design: no list of {argv[1]} holds {name}")
    for name, new in into_design:
        design["files"], found = insert(design["files"], name, new)
        if not found:
            sys.exit(f"rev_design: the design list of {argv[1]} does not hold {name}")
        bench["files"] = [item for item in bench["files"] if item != new]
    for new in bench_files:
        bench["files"].insert(len(bench["files"]) - 1, new)

    design["files"] = [moved(name, source) for name in design["files"]]
    bench["files"] = [moved(name, source) for name in bench["files"]]
    pathlib.Path(argv[3]).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main(sys.argv)
