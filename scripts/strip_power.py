#!/usr/bin/env python3
"""Copy a Liberty file without its internal_power groups."""

import argparse
import os
import re
import sys

GROUP = re.compile(r"[ \t]*internal_power\s*\([^)]*\)\s*\{")


def strip_groups(text):
    kept = []
    start = 0
    removed = 0
    for match in GROUP.finditer(text):
        if match.start() < start:
            continue
        depth = 1
        position = match.end()
        while depth:
            if position >= len(text):
                raise ValueError(f"internal_power group at offset {match.start()} is not closed")
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        end = position + 1 if text[position:position + 1] == "\n" else position
        kept.append(text[start:line_start])
        start = end
        removed += 1
    kept.append(text[start:])
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("source", nargs="?",
                        default=os.path.join(flow_home, "platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"))
    parser.add_argument("target", nargs="?", default="build/platform/fakeregfile_128x64_nopower.lib")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()
    stripped, removed = strip_groups(text)
    if removed == 0:
        sys.exit(f"strip_power: no internal_power group in {arguments.source}")
    if "internal_power" in stripped:
        sys.exit(f"strip_power: internal_power is still named in the copy of {arguments.source}")
    os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
    with open(arguments.target, "w") as target:
        target.write(stripped)
    print(f"strip_power: {removed} internal_power groups left out of {arguments.target}")


if __name__ == "__main__":
    main()
