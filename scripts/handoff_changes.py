#!/usr/bin/env python3
"""List which hand-off files a release replaces, as a reStructuredText table.

Usage: handoff_changes.py OLD NEW RELEASE

NEW is the MANIFEST.txt that make handoff writes, on a commit without
uncommitted changes. OLD is such a manifest or
a table that this script wrote for the release before, which gives the
first 16 digits of each SHA-256 and is compared on those. A file is replaced
when its SHA-256 differs, new when OLD lacks it, and unchanged otherwise. A
file of OLD that NEW lacks, or a line that cannot be read, is an error.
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
                if commit.endswith("+"):
                    sys.exit(f"handoff_changes: {path} was written with uncommitted changes ({commit}), "
                             "so its files belong to no commit")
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


def read_table(path):
    lines = [line.strip() for line in open(path)]
    commit = None
    for line in lines:
        found = re.match(r"^- SHA-256 in ([0-9a-f]{7,}) \(first 16 digits\)$", line)
        if found:
            commit = found.group(1)
    files = {}
    for number, line in enumerate(lines):
        found = re.match(r"^\* - ``(\S+)``$", line)
        if not found:
            continue
        digits = re.match(r"^- ``([0-9a-f]{16})``$", lines[number + 2]) if number + 2 < len(lines) else None
        if not digits:
            sys.exit(f"handoff_changes: {path}:{number + 3}: no SHA-256 digits for {found.group(1)}")
        files[found.group(1)] = digits.group(1)
    if commit is None or not files:
        sys.exit(f"handoff_changes: {path}: no commit or no files")
    return commit, files


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    with open(argv[1]) as handle:
        first = handle.readline()
    old_commit, old = read(argv[1]) if first.startswith("commit ") else read_table(argv[1])
    new_commit, new = read(argv[2])
    dropped = sorted(set(old) - set(new))
    if dropped:
        sys.exit(f"handoff_changes: no longer handed off: {', '.join(dropped)}")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - file")
    print(f"     - {argv[3]}")
    print(f"     - SHA-256 in {new_commit[:7]} (first 16 digits)")
    counts = {"replaced": 0, "new": 0, "unchanged": 0}
    for name in sorted(new):
        state = "new" if name not in old else "unchanged" if new[name].startswith(old[name]) else "replaced"
        counts[state] += 1
        print(f"   * - ``{name}``")
        print(f"     - {state}")
        print(f"     - ``{new[name][:16]}``")
    print()
    print(f"{counts['replaced']} files replaced, {counts['new']} new and {counts['unchanged']} unchanged "
          f"against {old_commit[:7]}.")


if __name__ == "__main__":
    main(sys.argv)
