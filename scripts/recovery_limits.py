import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--setup", type=float, required=True)
parser.add_argument("--hold", type=float, required=True)
args = parser.parse_args()

floors = {"setup": args.setup, "hold": args.hold}
limits = {}
try:
    text = open(args.log).read()
except OSError as error:
    sys.exit(f"FAIL recovery limits: cannot read {args.log}: {error}")
for check, slack in re.findall(r"^power_verify: \S+ \S+ (setup|hold) (-?[0-9.]+)$", text, re.M):
    limits[check] = min(floors[check], float(slack))
if "hold" not in limits:
    sys.exit(f"FAIL recovery limits: no worst hold slack in {args.log}")
print(" ".join(f"{check} {limits[check]:g}" for check in sorted(limits)))
