#!/usr/bin/env python3
"""Decode every case's expected memory image as a WebP file and compare it with the input.

The images and the case list are in tests/cases; --expected names the folder of one release's
expected outputs (tests/cases for 1.1, tests/cases_1_2 for 1.2).
"""

import argparse
import io
import pathlib
import sys

from PIL import Image

import vp8l_file

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def hex_lines(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(line)
    return values


def read_case(folder, expected):
    lines = hex_lines(folder / "image.hex")
    size = [line for line in (folder / "image.hex").read_text().splitlines() if line.startswith("// width")]
    _, _, width, _, height = size[0].split()
    pixels = [int(v, 16) for v in lines]
    regs = [int(v, 16) for v in hex_lines(expected / "regs.hex")]
    memory = b"".join(bytes.fromhex(word)[::-1] for word in hex_lines(expected / "mem.hex"))
    return int(width), int(height), pixels, regs, memory


def check(folder, expected, layout, flip_bit=None):
    width, height, pixels, regs, memory = read_case(folder, expected)
    if regs[0] != width or regs[1] != height:
        return "register file does not match the image size"
    lead_bits, coded_bits, words = regs[4], regs[9], regs[23]
    if len(memory) != 16 * words or words != (coded_bits + 127) // 128:
        return "memory image length does not match CODED_BITS"
    alpha_used = any(p >> 24 != 0xFF for p in pixels)

    # The lead-in the block wrote must be what software would have written there
    expected_bits, expected_lead = layout.lead_in(width, height, alpha_used, coded_bits)
    written_lead = int.from_bytes(memory[:16], "little") & ((1 << lead_bits) - 1)
    if lead_bits != expected_bits or written_lead != expected_lead:
        return "lead-in differs from the RIFF/VP8L header software writes"

    data = bytearray(layout.wrap(width, height, alpha_used, coded_bits, memory))
    if flip_bit is not None:
        bit = 8 * layout.out_offset + lead_bits + flip_bit % max(1, coded_bits - lead_bits)
        data[bit >> 3] ^= 1 << (bit & 7)
    try:
        decoded = Image.open(io.BytesIO(bytes(data)))
        decoded.load()
    except Exception as error:  # any decoder complaint is a failure
        return f"decode error: {error}"
    if decoded.size != (width, height):
        return f"decoded size {decoded.size}"
    rgba = decoded.convert("RGBA").tobytes()
    for index, p in enumerate(pixels):
        r, g, b, a = rgba[4 * index:4 * index + 4]
        want = (p >> 16 & 0xFF, p >> 8 & 0xFF, p & 0xFF, p >> 24)
        if (r, g, b, a) != want:
            return f"pixel {index % width},{index // width}: decoded {r:02x}{g:02x}{b:02x}{a:02x}, expected " \
                   f"{want[0]:02x}{want[1]:02x}{want[2]:02x}{want[3]:02x} (RGBA)"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to decode; all listed cases by default")
    parser.add_argument("--flip-bit", type=int, help="flip this data bit after the lead-in before decoding")
    parser.add_argument("--cases", type=pathlib.Path, default=CASES, help="folder holding list.txt and the cases")
    parser.add_argument("--expected", type=pathlib.Path,
                        help="folder of the expected outputs by case; the cases folder by default")
    args = parser.parse_args()
    expected = args.expected or args.cases
    print(f"expected outputs from {expected}")

    try:
        listing = (args.cases / "list.txt").read_text().splitlines()
    except OSError as error:
        print(f"FAIL cannot read the case list: {error}")
        listing = []
    layouts = {}
    for line in listing:
        if line and not line.startswith("#"):
            fields = line.split()
            layouts[fields[0]] = vp8l_file.Layout.parse(fields[4])
    names = args.names or list(layouts)
    passed = failed = 0
    for name in names:
        try:
            if name not in layouts:
                raise ValueError("not in the case list")
            problem = check(args.cases / name, expected / name, layouts[name], args.flip_bit)
        except (OSError, ValueError, IndexError) as error:
            problem = f"cannot read the case: {error}"
        if problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
        else:
            passed += 1
    if not names:
        failed += 1
        print("FAIL no cases listed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
