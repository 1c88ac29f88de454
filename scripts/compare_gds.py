"""Compare two GDS files apart from the dates that the writer stamps."""

import argparse
import hashlib
import struct
import sys

import klayout.db as db

# record types whose payload is two dates
DATED_RECORDS = {0x0102, 0x0502}


def masked_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        if record in DATED_RECORDS:
            body = bytes(len(body))
        digest.update(data[position:position + 4])
        digest.update(body)
        position += length
        if record == 0x0400:
            break
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    digests = [masked_digest(path) for path in (args.reference, args.candidate)]
    for path, digest in zip((args.reference, args.candidate), digests):
        print(f"{digest}  {path} (dates masked)")

    # cell by cell: names, instances, shapes and layers
    layouts = []
    for path in (args.reference, args.candidate):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    same_layout = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent)
    cells = sum(1 for _ in layouts[0].each_cell())

    same_bytes = digests[0] == digests[1]
    print(f"bytes apart from dates: {'same' if same_bytes else 'DIFFERENT'}")
    print(f"layout ({cells} cells): {'same' if same_layout else 'DIFFERENT'}")
    return 0 if same_bytes and same_layout else 1


if __name__ == "__main__":
    sys.exit(main())
