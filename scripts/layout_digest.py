#!/usr/bin/env python3
"""SHA-256 of final DEFs and GDS files, for comparing one rebuild with another.

    layout_digest.py [--expect LIST --root DIR] FILE ...

With --expect, each line of LIST (a digest and a path under DIR, as this script prints them) is compared
with the file's digest now, and a file that differs or is missing fails.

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


def digest(name):
    """Digest and note of one file; raises OSError or ValueError."""
    path = pathlib.Path(name)
    data = path.read_bytes()
    if path.suffix.lower() == ".gds":
        value, stamps = gds_digest(data)
        return value, f"(GDS, {stamps} time stamps zeroed)"
    return hashlib.sha256(data).hexdigest(), ""


def main():
    arguments = sys.argv[1:]
    expect = root = None
    while arguments[:1] in (["--expect"], ["--root"]):
        if len(arguments) < 2:
            break
        if arguments[0] == "--expect":
            expect = arguments[1]
        else:
            root = arguments[1]
        arguments = arguments[2:]
    if not arguments or (expect is None) != (root is None):
        print("usage: layout_digest.py [--expect LIST --root DIR] FILE ...", file=sys.stderr)
        return 2
    failed = False
    for name in arguments:
        try:
            value, note = digest(name)
        except (OSError, ValueError) as error:
            print(f"ERROR {name}: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{value}  {name}  {note}".rstrip())
    if expect is not None:
        try:
            lines = [line.split() for line in pathlib.Path(expect).read_text().splitlines()
                     if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"FAIL  {expect}: {error}")
            return 1
        if not lines:
            print(f"FAIL  {expect}: no digest")
            return 1
        for words in lines:
            if len(words) != 2 or len(words[0]) != 64:
                print(f"FAIL  {expect}: unread line '{' '.join(words)}'")
                failed = True
                continue
            name = str(pathlib.Path(root) / words[1])
            try:
                value, _ = digest(name)
            except (OSError, ValueError) as error:
                print(f"FAIL  {words[1]}: {error}")
                failed = True
                continue
            verdict = "pass" if value == words[0] else "FAIL"
            failed = failed or verdict == "FAIL"
            print(f"{verdict}  {words[1]} {'equals' if verdict == 'pass' else 'differs from'} the recorded digest")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
