#!/usr/bin/env python3
"""Print the verdict of each sign-off run and of each check it ran.

Usage: signoff_verdicts.py RUN_DIR...

Each RUN_DIR is the --out folder of one 'signoff run'. A run passes when its
report.json exists, its verdict is PASS or PARTIAL, and every check that it
ran passed; the failed items of a check are printed below it. The script
fails when any run does not pass, and on a folder without a readable report.
"""

import json
import pathlib
import sys

PASSED = ("PASS", "PARTIAL")


def judge(folder):
    path = pathlib.Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {folder}: no readable report ({error})")
        return False
    good = verdict in PASSED and bool(checks)
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check.get("status")
        good = good and status == "pass"
        print(f"{'PASS' if status == 'pass' else 'FAIL'} {folder} {report.get('name')} {name}: "
              f"{passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") != "pass":
                print(f"  {item.get('status')} {item.get('name')}: {item.get('text')}")
    print(f"{'PASS' if good else 'FAIL'} {folder}: SIGNOFF {verdict}")
    return good


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    results = [judge(folder) for folder in argv[1:]]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
