#!/usr/bin/env python3
"""Write STAMP with the SHA-256 of each input and of the settings, only where that changes.

  content_stamp.py STAMP [--setting TEXT].. FILE..

make then redoes a stage when the content of its inputs changes, not when their dates do.
"""
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(arguments):
    if len(arguments) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    stamp, rest = arguments[0], arguments[1:]
    lines = []
    index = 0
    while index < len(rest):
        if rest[index] == "--setting":
            if index + 1 >= len(rest):
                print("content_stamp: --setting needs a value", file=sys.stderr)
                return 2
            lines.append(f"setting {hashlib.sha256(rest[index + 1].encode()).hexdigest()} {rest[index + 1]}")
            index += 2
            continue
        path = rest[index]
        if not os.path.isfile(path):
            print(f"content_stamp: {path} is missing", file=sys.stderr)
            return 1
        lines.append(f"file {digest(path)} {path}")
        index += 1
    text = "\n".join(lines) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".new", stamp)
    print(f"content_stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
