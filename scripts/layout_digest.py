#!/usr/bin/env python3
"""SHA-256 of final DEFs and GDS files, for comparing one rebuild with another.

    layout_digest.py [--expect LIST --root DIR] FILE ...

With --expect, each FILE is compared with its line in LIST (a digest and a path under DIR), and a FILE
that differs, is missing or has no line there fails. LIST holds the groups of several releases, so lines of
files not given are parsed but not compared.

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
        recorded = {}
        for words in lines:
            if len(words) != 2 or len(words[0]) != 64:
                print(f"FAIL  {expect}: unread line '{' '.join(words)}'")
                failed = True
            elif words[1] in recorded:
                print(f"FAIL  {expect}: {words[1]} is listed twice")
                failed = True
            else:
                recorded[words[1]] = words[0]
        for name in arguments:
            path = pathlib.PurePath(name)
            if not path.is_relative_to(root):
                print(f"FAIL  {name} does not lie under {root}")
                failed = True
                continue
            relative = path.relative_to(root).as_posix()
            if relative not in recorded:
                print(f"FAIL  {relative} has no recorded digest")
                failed = True
                continue
            try:
                value, _ = digest(name)
            except (OSError, ValueError) as error:
                print(f"FAIL  {relative}: {error}")
                failed = True
                continue
            verdict = "pass" if value == recorded[relative] else "FAIL"
            failed = failed or verdict == "FAIL"
            print(f"{verdict}  {relative} {'equals' if verdict == 'pass' else 'differs from'} the recorded digest")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
