#!/usr/bin/env python3
"""Rows of runs/signoff.csv for the sign-off configurations of earlier releases.

Each release's configurations carry a name of their own (hxe_tile-1.2, say),
and the record of that name holds the rows that the release was signed off
against: those of its level in runs/signoff.csv at the release's commit.
Rows of other names in the current file are kept as they are.
"""

import argparse
import csv
import io
import subprocess
import sys

RELEASES = {"1.0": "30d53f7", "1.1": "aa1c3f8", "1.2": "df28db3", "1.3": "e927f20"}
LEVELS = ("hxe_tile", "hxe_top")


def rows_at(commit):
    text = subprocess.run(["git", "show", f"{commit}:runs/signoff.csv"], check=True,
                          capture_output=True, text=True).stdout
    return list(csv.DictReader(io.StringIO(text)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", default="runs/signoff.csv")
    args = parser.parse_args()

    with open(args.record, newline="") as handle:
        current = list(csv.DictReader(handle))
    released = {f"{level}-{release}" for release in RELEASES for level in LEVELS}
    kept = [row for row in current if row["name"] not in released and row["name"] not in LEVELS]

    added = []
    for release, commit in RELEASES.items():
        old = rows_at(commit)
        for level in LEVELS:
            level_rows = [row for row in old if row["name"] == level]
            if not level_rows:
                sys.exit(f"release_records: no rows of {level} at {commit}")
            added += [{"name": f"{level}-{release}", "figure": row["figure"], "value": row["value"]}
                      for row in level_rows]

    rows = sorted(added + kept, key=lambda row: (row["name"], row["figure"]))
    output = io.StringIO()
    writer = csv.DictWriter(output, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    with open(args.record, "w", newline="") as handle:
        handle.write(output.getvalue())
    print(f"release_records: {len(added)} rows of {len(RELEASES)} releases, {len(kept)} others kept")


if __name__ == "__main__":
    main()
