#!/usr/bin/env python3
"""SHA-256 of final DEFs and GDS files, for comparing one rebuild with another.

    layout_digest.py FILE ...

A DEF is hashed as it is. A GDS is hashed with the modification and access
times of its library and of each structure (BGNLIB and BGNSTR) set to zero,
since the writer stamps the time of the run there; every other byte counts.
Fails on a missing file or a GDS whose records do not parse to ENDLIB.
"""
import hashlib
import pathlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def gds_digest(data):
    digest = hashlib.sha256()
    position = 0
    stamps = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position}")
        body = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"time stamp record of length {length} at byte {position}")
            body = body[:4] + bytes(24)
            stamps += 1
        digest.update(body)
        position += length
        if record == ENDLIB:
            return digest.hexdigest(), stamps
    raise ValueError("no ENDLIB record")


def main():
    if len(sys.argv) < 2:
        print("usage: layout_digest.py FILE ...", file=sys.stderr)
        return 2
    failed = False
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        try:
            data = path.read_bytes()
        except OSError as error:
            print(f"ERROR {name}: {error}", file=sys.stderr)
            failed = True
            continue
        if path.suffix.lower() == ".gds":
            try:
                value, stamps = gds_digest(data)
            except ValueError as error:
                print(f"ERROR {name}: {error}", file=sys.stderr)
                failed = True
                continue
            print(f"{value}  {name}  (GDS, {stamps} time stamps zeroed)")
        else:
            print(f"{hashlib.sha256(data).hexdigest()}  {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
