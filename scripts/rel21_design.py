#!/usr/bin/env python3
"""Write a 2.1 design description from a 2.0 one.

Usage: rel21_design.py DESIGN.json OLD_SOURCE NEW_SOURCE OUT.json

Every file under OLD_SOURCE is taken from NEW_SOURCE instead. A design that
names no file under OLD_SOURCE is an error.
"""

import json
import pathlib
import sys


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    design = json.loads(pathlib.Path(argv[1]).read_text())
    old, new = argv[2].rstrip("/") + "/", argv[3].rstrip("/") + "/"

    moved = 0
    for holder in (design, design["bench"]):
        for key in ("files", "inc", "data"):
            items = holder.get(key, [])
            for index, name in enumerate(items):
                if name.startswith(old):
                    items[index] = new + name[len(old):]
                    moved += 1
    if not moved:
        sys.exit(f"rel21_design: {argv[1]} names no file under {old}")
    pathlib.Path(argv[4]).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main(sys.argv)
