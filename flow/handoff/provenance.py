#!/usr/bin/env python3
"""Write the source lines of a hand-off report, and fail on an input that is missing or older than its layout."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"provenance FAIL: cannot read the commit: {error}")
    return head.stdout.strip() + (" with uncommitted changes" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="what made the report")
    parser.add_argument("--layout", action="append", default=[], help="layout that the report describes")
    parser.add_argument("--signoff", action="append", default=[],
                        help="FOLDER=LAYOUT: a sign-off run whose results are read, made after that layout")
    parser.add_argument("--input", action="append", default=[],
                        help="FILE=LAYOUT: another input, which must be newer than that layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    layouts = []
    for layout in args.layout:
        path = Path(layout)
        if not path.is_file():
            problems.append(f"{layout} is missing")
        else:
            layouts.append(path)

    def older(name, layout):
        path = Path(layout)
        if not path.is_file():
            problems.append(f"{layout} is missing")
            return False
        return Path(name).stat().st_mtime < path.stat().st_mtime

    def split(entry):
        name, separator, layout = entry.partition("=")
        if not separator:
            sys.exit(f"provenance FAIL: {entry} names no layout")
        return name, layout

    lines = [f"made by: {args.run}", f"commit: {commit()}",
             f"date: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"]
    for path in layouts:
        lines.append(f"layout: {path} (sha256 {sha256(path)[:16]})")

    for entry in args.signoff:
        folder, layout = split(entry)
        report = Path(folder) / "report.json"
        try:
            data = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            problems.append(f"cannot read {report}: {error}")
            continue
        if older(report, layout):
            problems.append(f"{report} is older than {layout}, so sign-off must run again")
        kind = "release run" if data.get("release") else "run"
        lines.append(f"sign-off: {kind} of {data.get('name')} in {folder}, verdict {data.get('verdict')}, "
                     f"signoff {data.get('version')}")

    for entry in args.input:
        name, layout = split(entry)
        if not Path(name).exists():
            problems.append(f"{name} is missing")
        elif older(name, layout):
            problems.append(f"{name} is older than {layout}")

    for problem in problems:
        print(f"provenance FAIL: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
