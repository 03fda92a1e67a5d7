#!/usr/bin/env python3
"""Feed points of the top's supply nets at the SoC's modelled bump array, for sign-off's drop check.

The specification gives no bump map: the array is modelled as square bumps of SIZE um on a square array of
PITCH um centred on the die, VDD and VSS alternating as on a chequerboard (VDD at the die's centre). Each
bump feeds the M9 straps of its net that lie under it, at points on each strap's centre line every STEP um
or less over the part under the bump, both ends included. The straps are read from a DEF's SPECIALNETS.

Writes a TOML fragment with [power] sources for the sign-off configuration, or with --check compares it with
a committed one. Exits 1 on any fault: a missing file or net, a shape it cannot read, no strap, a bump over
no strap of its net, a size not below the pitch, or a difference from the committed file.
"""

import argparse
import math
import re
import sys

LAYER = "M9"


def fail(message):
    print(f"FAIL bump_sources: {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no SPECIALNETS section")
    straps = {"VDD": [], "VSS": []}
    net = None
    for line in text[start:end].split("\n")[1:]:
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
            continue
        if f" {LAYER} " not in line or net not in straps:
            continue
        shape = re.search(r"(?:ROUTED|NEW) " + LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                          line)
        if not shape:
            if re.search(r"(?:ROUTED|NEW) " + LAYER + r" \d+ \+ SHAPE STRIPE", line):
                fail(f"{path}: unread {LAYER} shape of {net}: {line.strip()}")
            continue
        width = int(shape.group(1)) / scale
        x0, y0 = int(shape.group(2)) / scale, int(shape.group(3)) / scale
        x1 = x0 if shape.group(4) == "*" else int(shape.group(4)) / scale
        y1 = y0 if shape.group(5) == "*" else int(shape.group(5)) / scale
        if x0 == x1:
            straps[net].append(("v", x0, min(y0, y1), max(y0, y1), width))
        elif y0 == y1:
            straps[net].append(("h", y0, min(x0, x1), max(x0, x1), width))
        else:
            fail(f"{path}: {net} {LAYER} shape is not straight: {line.strip()}")
    for name, found in straps.items():
        if not found:
            fail(f"{path}: {name} has no {LAYER} strap")
    return die, straps


def points(die, straps, pitch, size, step):
    if not 0 < size < pitch:
        fail(f"bump size {size} um is not between 0 and the pitch {pitch} um")
    if step <= 0:
        fail(f"point step {step} um is not positive")
    x_low, y_low, x_high, y_high = die
    centre_x, centre_y = (x_low + x_high) / 2, (y_low + y_high) / 2
    first_i, last_i = -math.floor((centre_x - x_low) / pitch), math.floor((x_high - centre_x) / pitch)
    first_j, last_j = -math.floor((centre_y - y_low) / pitch), math.floor((y_high - centre_y) / pitch)
    half = size / 2
    result = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            name = "VDD" if (i + j) % 2 == 0 else "VSS"
            x, y = centre_x + i * pitch, centre_y + j * pitch
            hit = False
            for direction, position, low, high, width in straps[name]:
                # The strap's centre line and the span of its length under the bump
                across, along = (x, y) if direction == "v" else (y, x)
                if abs(position - across) > half:
                    continue
                start, end = max(low, along - half), min(high, along + half)
                if start >= end:
                    continue
                count = max(1, math.ceil((end - start) / step))
                for k in range(count + 1):
                    value = round(start + (end - start) * k / count, 3)
                    point = (position, value) if direction == "v" else (value, position)
                    result[name].append((round(point[0], 3), round(point[1], 3)))
                hit = True
            if not hit:
                fail(f"the {name} bump at ({x:.3f}, {y:.3f}) lies over none of its {LAYER} straps' centre lines")
            bumps[name] += 1
    for name in result:
        if bumps[name] == 0:
            fail(f"no {name} bump inside the die at a pitch of {pitch} um")
    return result, bumps


def render(result, bumps, pitch, size, step, source):
    lines = [
        "# Generated by scripts/bump_sources.py from the M9 straps of a DEF (make bump-sources for the top); do not edit.",
        f"# Feed points of the SoC's modelled bump array: {size:g} um bumps on a {pitch:g} um chequerboard",
        f"# centred on the die, VDD at its centre, {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, each feeding",
        f"# the {LAYER} straps of its net under it at points every {step:g} um or less. Grid read from {source}.",
        "[power]",
    ]
    for name in ("VDD", "VSS"):
        lines.append(f"sources.{name} = [")
        for x, y in result[name]:
            lines.append(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--size", type=float, required=True)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--source-name", default="the top's power grid stage")
    parser.add_argument("-o", "--output")
    parser.add_argument("--check", help="committed file that must equal the output")
    args = parser.parse_args()
    die, straps = read_def(args.def_file)
    result, bumps = points(die, straps, args.pitch, args.size, args.step)
    text = render(result, bumps, args.pitch, args.size, args.step, args.source_name)
    if args.check:
        try:
            committed = open(args.check).read()
        except OSError as error:
            fail(f"cannot read {args.check}: {error}")
        if committed != text:
            fail(f"{args.check} differs from the points of {args.def_file}; run make bump-sources")
        print(f"pass bump_sources: {args.check} equals the points of {args.def_file} "
              f"({len(result['VDD'])} VDD and {len(result['VSS'])} VSS points)")
        return
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"bump_sources: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
          f"{len(result['VDD'])} and {len(result['VSS'])} points", file=sys.stderr)


if __name__ == "__main__":
    main()
