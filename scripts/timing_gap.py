import argparse
import collections
import fnmatch
import math
import sys


def fail(message):
    print(f"FAIL timing gap: {message}")
    sys.exit(1)


def load(path):
    ends = {}
    clocks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# session "):
        fail(f"{path} has no session line")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] in ("end", "through") and len(fields) == 5:
                ends[(fields[1], fields[2])] = (float(fields[3]), fields[4])
            elif fields[0] == "clock" and len(fields) == 4:
                clocks[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    return ends, clocks


def unit(name):
    if "/" not in name:
        return "ports"
    head = name.split("/")[0]
    if head.startswith("u_tile") and name.count("/") == 1:
        return "tile interface"
    head = head.split(".")[0]
    if "$" in head or "[" in head or head.startswith("_") or not head.startswith("u_"):
        return "spine, top level"
    return head


def listed(entries, endpoint, start):
    for pattern_end, pattern_start, cause in entries:
        if fnmatch.fnmatchcase(endpoint, pattern_end) and fnmatch.fnmatchcase(start, pattern_start):
            return cause
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "TOP", "FLAT"))
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--listed", help="tab-separated endpoint pattern, start pattern, cause")
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    entries = []
    if args.listed:
        for number, line in enumerate(open(args.listed).read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                fail(f"{args.listed}:{number}: needs endpoint, start and cause")
            entries.append(tuple(fields))

    out = open(args.report, "w")
    failed = False
    unlisted_total = 0
    listed_total = collections.Counter()
    worst_rows = []
    out.write("slack difference, flat engine minus top alone, ps, by unit\n\n")
    out.write(f"{'run':28s} {'check':6s} {'unit':18s} {'endpoints':>9s} {'min':>8s} {'max':>8s} {'over':>5s}\n")
    for label, top_file, flat_file in args.pair:
        top_ends, top_clocks = load(top_file)
        flat_ends, flat_clocks = load(flat_file)
        groups = collections.defaultdict(list)
        missing = 0
        for key, (slack, start) in top_ends.items():
            check, endpoint = key
            if key not in flat_ends:
                # tile interface inputs come from the paths through the pin
                missing += 1
                continue
            flat_slack, flat_start = flat_ends[key]
            if not (math.isfinite(slack) and math.isfinite(flat_slack)):
                continue
            groups[(check, unit(endpoint))].append((flat_slack - slack, endpoint, start, flat_start, slack, flat_slack))
        for (check, name), rows in sorted(groups.items()):
            rows.sort()
            over = [row for row in rows if abs(row[0]) > args.limit]
            out.write(f"{label:28s} {check:6s} {name:18s} {len(rows):9d} {rows[0][0]:8.2f} {rows[-1][0]:8.2f} {len(over):5d}\n")
            for row in over:
                if name == "ports":
                    continue
                cause = listed(entries, row[1], row[3])
                if cause is None:
                    unlisted_total += 1
                    failed = True
                else:
                    listed_total[cause] += 1
                worst_rows.append((abs(row[0]), label, check, row, cause))
        if missing > len(top_ends) // 2:
            fail(f"{label}: {missing} of {len(top_ends)} endpoints of the top alone are not in the flat session")

        # clock arrival at the spine's leaves, both ways
        shared = [pin for pin in top_clocks if pin in flat_clocks and "/" in pin
                  and all(math.isfinite(value) for value in top_clocks[pin] + flat_clocks[pin])]
        if not shared:
            fail(f"{label}: no clock pin is in both sessions")
        late = max(shared, key=lambda pin: abs(flat_clocks[pin][0] - top_clocks[pin][0]))
        early = max(shared, key=lambda pin: abs(flat_clocks[pin][1] - top_clocks[pin][1]))
        out.write(f"{label:28s} clock arrival at {len(shared)} leaves: late differs by at most "
                  f"{flat_clocks[late][0] - top_clocks[late][0]:.2f} ({late}), early by "
                  f"{flat_clocks[early][1] - top_clocks[early][1]:.2f} ({early})\n")

    out.write(f"\nregister endpoints over {args.limit:g} ps, largest first\n\n")
    worst_rows.sort(key=lambda row: -row[0])
    for size, label, check, row, cause in worst_rows[:args.worst]:
        difference, endpoint, start, flat_start, slack, flat_slack = row
        out.write(f"{label} {check} {endpoint}: top {slack:.2f} from {start}, flat {flat_slack:.2f} from {flat_start}, "
                  f"difference {difference:.2f} ({cause or 'not listed'})\n")
    out.close()
    for cause, count in sorted(listed_total.items()):
        print(f"timing gap: {count} register endpoints over {args.limit:g} ps, listed: {cause}")
    if failed:
        print(f"FAIL timing gap: {unlisted_total} register endpoints differ by more than {args.limit:g} ps and are not listed (report {args.report})")
        sys.exit(1)
    print(f"PASS timing gap: every register endpoint within {args.limit:g} ps or listed (report {args.report})")


main()
