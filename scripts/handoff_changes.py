#!/usr/bin/env python3
"""List which hand-off files a release replaces, as a reStructuredText table.

Usage: handoff_changes.py OLD_MANIFEST NEW_MANIFEST

Each manifest is the MANIFEST.txt that make handoff writes. A file is
replaced when its SHA-256 differs, new when the old manifest lacks it, and
unchanged otherwise. A file of the old manifest that the new one lacks, or
a line that cannot be read, is an error.
"""

import re
import sys

LINE = re.compile(r"^(\S+)\s+([0-9a-f]{64})\s+([0-9a-f]+)\s+(.+)$")


def read(path):
    files, commit = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1:
                if not line.startswith("commit "):
                    sys.exit(f"handoff_changes: {path}: no commit line")
                commit = line.split()[1]
                continue
            if number == 2 and line.startswith("file "):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"handoff_changes: {path}:{number}: unread line")
            files[match.group(1)] = match.group(2)
    if not files:
        sys.exit(f"handoff_changes: {path}: no files")
    return commit, files


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    old_commit, old = read(argv[1])
    new_commit, new = read(argv[2])
    dropped = sorted(set(old) - set(new))
    if dropped:
        sys.exit(f"handoff_changes: no longer handed off: {', '.join(dropped)}")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - file")
    print("     - 1.1")
    print(f"     - SHA-256 in {new_commit[:7]} (first 16 digits)")
    counts = {"replaced": 0, "new": 0, "unchanged": 0}
    for name in sorted(new):
        state = "new" if name not in old else "unchanged" if old[name] == new[name] else "replaced"
        counts[state] += 1
        print(f"   * - ``{name}``")
        print(f"     - {state}")
        print(f"     - ``{new[name][:16]}``")
    print()
    print(f"{counts['replaced']} files replaced, {counts['new']} new and {counts['unchanged']} unchanged "
          f"against {old_commit[:7]}.")


if __name__ == "__main__":
    main(sys.argv)
