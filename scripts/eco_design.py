#!/usr/bin/env python3
"""Write a design description whose RTL and bench come from the ECO copy.

Usage: eco_design.py DESIGN.json SOURCE_DIR OUT.json

Every file under rtl/, tb/ or tests/sim/ is taken from SOURCE_DIR instead; a
file that the copy lacks is an error.
"""

import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "tests/sim/")


def moved(name, source):
    if not name.startswith(COPIED):
        return name
    path = pathlib.Path(source) / name
    if not path.is_file():
        sys.exit(f"eco_design: {path} is missing")
    return str(path)


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    design = json.loads(pathlib.Path(argv[1]).read_text())
    source = argv[2]
    design["files"] = [moved(name, source) for name in design["files"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(name, source) for name in bench["files"]]
    pathlib.Path(argv[3]).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main(sys.argv)
