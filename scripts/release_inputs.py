#!/usr/bin/env python3
"""Repository files that a make target reads, compared between two commits.

Usage: release_inputs.py --base COMMIT --head COMMIT [--base-target T ...] [--also PATH ...] TARGET ...

Every tracked file that the commands of `make -n -B TARGET` name counts as
read, in a worktree of each commit, and so do the make files and their
includes, what the sign-off configurations name, the files that Tcl and SDC
files source, and the local modules of Python scripts. A named file that a
commit lacks stops the comparison.
"""

import argparse
import difflib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

SPLIT = re.compile(r"[\s'\"=,;|<>(){}\[\]]+")
ASSIGN = re.compile(r"(?:^|\s)([A-Z][A-Z0-9_]*)=(\S+)")
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$", re.M)
BESIDE = re.compile(r"\[file join \[file dirname \[info script\]\] ([\w.]+)\]")
ENV = re.compile(r"\$::env\((\w+)\)(\S*)")
INCLUDE = re.compile(r"^(-?)include\s+(.+)$", re.M)
SHELL = re.compile(r"\$\(shell ([^)]*)")
NO_RULE = re.compile(r"No rule to make target '([^']+)'")
IMPORT = re.compile(r"^\s*(?:from|import)\s+(\w+)", re.M)


class Unresolved(Exception):
    pass


def git(*args, cwd=None):
    return subprocess.run(["git", *args], cwd=cwd, check=True, capture_output=True, text=True).stdout


def blobs(commit):
    listing = {}
    for line in git("ls-tree", "-r", commit).splitlines():
        meta, path = line.split("\t", 1)
        listing[path] = meta.split()[2]
    return listing


class Reads:
    def __init__(self, root, tracked, commit):
        self.root = root
        self.tracked = tracked
        self.commit = commit
        self.folders = {str(pathlib.PurePosixPath(path).parent) for path in tracked}
        self.files = {}
        self.env = {}

    def relative(self, token):
        prefix = str(self.root) + "/"
        return token[len(prefix):] if token.startswith(prefix) else token

    def add(self, path, why):
        if path in self.files:
            return
        if path not in self.tracked:
            raise Unresolved(f"{path} ({why}) is not in {self.commit}")
        self.files[path] = why
        text = (self.root / path).read_text(errors="replace")
        if path.endswith(".toml"):
            self.follow_data(tomllib.loads(text), path)
        elif path.endswith(".json"):
            self.follow_data(json.loads(text), path)
        elif path.endswith((".tcl", ".sdc")):
            self.follow_sources(text, path)
        elif path.endswith(".py"):
            for module in IMPORT.findall(text):
                sibling = str(pathlib.PurePosixPath(path).parent / f"{module}.py")
                if sibling in self.tracked:
                    self.add(sibling, f"imported by {path}")
        elif path == "Makefile" or path.endswith(".mk"):
            self.follow_make(text, path)

    def follow_data(self, data, path):
        if isinstance(data, dict):
            for value in data.values():
                self.follow_data(value, path)
        elif isinstance(data, list):
            for value in data:
                self.follow_data(value, path)
        elif isinstance(data, str) and re.fullmatch(r"[\w.\-]+(/[\w.\-]+)+\.\w+", data):
            if data.startswith("build/"):
                return
            self.add(data, f"named in {path}")

    def follow_sources(self, text, path):
        folder = pathlib.PurePosixPath(path).parent
        for argument in SOURCE.findall(text):
            beside = BESIDE.search(argument)
            if beside:
                self.add(str(folder / beside.group(1)), f"sourced by {path}")
                continue
            variable = ENV.search(argument)
            if variable:
                for value in self.env.get(variable.group(1), ()):
                    target = self.relative(value + variable.group(2))
                    if target.startswith("/") or target.startswith("build/"):
                        continue
                    self.add(target, f"sourced by {path} through {variable.group(1)}")
                continue
            literal = argument.strip("{}\"")
            if re.fullmatch(r"[\w.\-]+(/[\w.\-]+)*\.tcl", literal) and not literal.startswith("/"):
                self.add(literal, f"sourced by {path}")

    def follow_make(self, text, path):
        for optional, line in INCLUDE.findall(text):
            for name in line.split():
                if name in self.tracked:
                    self.add(name, f"included by {path}")
                elif not optional and "$" not in name:
                    raise Unresolved(f"{name} (included by {path}) is not in {self.commit}")
        for command in SHELL.findall(text):
            for token in SPLIT.split(command):
                if token in self.tracked:
                    self.add(token, f"read at parse time by {path}")

    def commands(self, text):
        for name, value in ASSIGN.findall(text):
            self.env.setdefault(name, set()).add(value.strip("'\""))
        for line in text.splitlines():
            copies = re.search(r"\bcp -r\b", line)
            for token in SPLIT.split(line):
                token = self.relative(token.rstrip("/"))
                if token in self.tracked:
                    self.add(token, "named by a command")
                elif copies and token in self.folders:
                    for path in sorted(self.tracked):
                        if path.startswith(token + "/"):
                            self.add(path, f"copied with {token}/")
            if re.search(r"\bsignoff run\b", line) and "--release" in line:
                self.add("runs/signoff.csv", "the record that --release compares with")


# A build file that a layout step leaves beside its target has no rule, so
# make is told to take it as made.
def dry_run(worktree, targets):
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    made = []
    while True:
        run = subprocess.run(["make", "-n", "-B", *made, *targets], cwd=worktree, capture_output=True, text=True,
                             env=environment)
        missing = NO_RULE.search(run.stderr)
        if run.returncode == 0 or not missing or not missing.group(1).startswith("build/") or len(made) > 200:
            return run
        made += ["-o", missing.group(1)]


def reads(commit, targets, also):
    tracked = blobs(commit)
    folder = pathlib.Path(tempfile.mkdtemp(prefix="release_inputs."))
    worktree = folder / "tree"
    git("worktree", "add", "--detach", "--quiet", str(worktree), commit)
    try:
        run = dry_run(worktree, targets)
        if run.returncode != 0:
            raise Unresolved(f"make -n -B {' '.join(targets)} fails at {commit}: "
                             f"{run.stderr.strip().splitlines()[-1] if run.stderr.strip() else run.returncode}")
        found = Reads(worktree, tracked, commit)
        found.commands(run.stdout)
        found.add("Makefile", "read by make")
        for path in also:
            found.add(path, "named on the command line")
        commands = run.stdout.replace(str(worktree), ".").splitlines()
        return found.files, tracked, commands
    finally:
        git("worktree", "remove", "--force", str(worktree))
        shutil.rmtree(folder, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--head", required=True)
    parser.add_argument("--base-target", action="append", default=[],
                        help="the targets at the base, where they had other names")
    parser.add_argument("--also", action="append", default=[], metavar="PATH")
    parser.add_argument("--list", action="store_true", help="print every file read")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    try:
        base, base_blobs, base_commands = reads(args.base, args.base_target or args.targets, args.also)
        head, head_blobs, head_commands = reads(args.head, args.targets, args.also)
    except Unresolved as error:
        print(f"release_inputs FAIL: {error}")
        return 1

    label = " ".join(args.targets)
    if args.base_target:
        label += f" ({' '.join(args.base_target)} at {args.base})"
    changed = 0
    for path in sorted(set(base) | set(head)):
        if args.list:
            print(f"read {path}: {head.get(path) or base.get(path)}")
        before, after = base_blobs.get(path), head_blobs.get(path)
        if path not in head:
            print(f"no longer read {path}")
            changed += 1
        elif path not in base:
            print(f"newly read {path} ({head[path]})")
            changed += 1
        elif before != after:
            print(f"changed {path} ({head[path]})")
            changed += 1
    # the commands themselves, so that a change of a make file can be judged
    differ = [line for line in difflib.unified_diff(base_commands, head_commands, lineterm="", n=0)
              if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    for line in differ[:20]:
        print(f"command {line[:1]} {line[1:][:200]}")
    print(f"release_inputs {label}: {len(set(base) | set(head))} files read, {changed} changed; "
          f"{len(head_commands)} command lines, {len(differ)} differ between {args.base} and {args.head}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
