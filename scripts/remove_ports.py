#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: remove_ports.py NETLIST TOP [PORT ...]")
    path, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(path).read()
    if not ports:
        sys.stdout.write(text)
        return
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"module {top} not found in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"ports not found in {top}: {sorted(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {top}")
    sys.stdout.write(text[:header.start()] + f"module {top} (\n    {kept});" + body + text[body_end:])


if __name__ == "__main__":
    main()
