#!/usr/bin/env python3
"""Compares the rebuilt GDS of a release with the released files.

The GDS writer stamps the time of writing into the library header and into every cell, so a rebuild differs from
the release in those fields alone. Each rebuilt file takes the release's write time, in place, and must then have
the SHA-256 of the release's manifest."""
import argparse
import datetime
import hashlib
import struct
import sys

LIBRARY_HEADER = 0x0102
CELL_HEADER = 0x0502


def restamp(data, stamp):
    """Sets every library and cell time of the GDS stream to stamp; returns the count of records changed."""
    fields = struct.pack(">12h", *([stamp.year, stamp.month, stamp.day, stamp.hour, stamp.minute, stamp.second] * 2))
    changed = 0
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"release_gds: broken record at byte {offset}")
        if record in (LIBRARY_HEADER, CELL_HEADER):
            if length != 28:
                sys.exit(f"release_gds: time record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = fields
            changed += 1
        offset += length
        if record == 0x0400:
            break
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="table of the released GDS files")
    parser.add_argument("--build", default="build", help="the build folder that the table's paths start with")
    args = parser.parse_args()

    failed = 0
    rows = 0
    with open(args.release) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            design, path, expected, written = line.split()
            if path.startswith("build/"):
                path = args.build.rstrip("/") + path[len("build"):]
            rows += 1
            try:
                data = bytearray(open(path, "rb").read())
            except OSError as error:
                print(f"FAIL {design}: {error}")
                failed += 1
                continue
            changed = restamp(data, datetime.datetime.fromisoformat(written))
            digest = hashlib.sha256(data).hexdigest()
            if digest == expected:
                with open(path, "wb") as out:
                    out.write(data)
                print(f"PASS {design}: {path} with the write time {written} in {changed} records "
                      f"has the released SHA-256 {digest[:16]}")
            else:
                print(f"FAIL {design}: {path} with the write time {written} has SHA-256 {digest[:16]}, "
                      f"the release has {expected[:16]}")
                failed += 1
    if rows == 0:
        sys.exit("release_gds: the table names no file")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
