#!/usr/bin/env python3
"""The [frozen] table and change goal of a logic ECO's sign-off configuration, from its stage's outputs.

The configuration holds the table between two marker lines; the table names the start layout, keeps
its ports, pins and placement, and lists under except the start cells that the ECO took out (the
stage's removed.txt). The goal bounds the changes to 4% of the start's cells, as the stage's summary
counts them. Without --write the committed lines are compared with what would be written, and any
difference fails.
"""

import argparse
import pathlib
import re
import sys

BEGIN = "# [frozen] and the change goal, written by scripts/frozen_except.py"
END = "# end of the lines written by scripts/frozen_except.py"
LIMIT_PCT = 4


def table(start, removed, cells):
    names = [line.strip() for line in removed.read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit(f"{removed}: no cell taken out")
    lines = [
        BEGIN,
        "# Placement leaves the fill aside. The ECO takes out the start cells that its changed cones no",
        "# longer read; they stand under except.",
        "[frozen]",
        f'start = "{start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
        'reason = "cells of the old cones of the changed registers, which drive nothing after the logic ECO"',
        "except = [",
    ]
    lines += [f"  '{name}'," for name in names]
    lines += [
        "]",
        "",
        f"# Changes of the ECO: their sum within {LIMIT_PCT}% of the start's {cells:,} cells (fill, taps and",
        "# blocks aside), a cell both resized and moved counting twice",
        "[[goal]]",
        'figure = "eco_changes"',
        'value = "cells_added + cells_removed + cells_resized + cells_moved"',
        f"max = {cells * LIMIT_PCT // 100}",
        END,
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration with the marker lines")
    parser.add_argument("--start", required=True, help="the start layout as the configuration names it")
    parser.add_argument("--removed", required=True, type=pathlib.Path, help="the stage's removed.txt")
    parser.add_argument("--summary", required=True, type=pathlib.Path, help="the stage's mends_summary.txt")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    match = re.search(r", (\d+) cells \(fill, taps and blocks aside\)", args.summary.read_text())
    if not match:
        raise SystemExit(f"{args.summary}: no cell count")
    path = pathlib.Path(args.config)
    text = path.read_text().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit(f"{path}: the marker lines are not there once each")
    first, last = text.index(BEGIN), text.index(END)
    lines = table(args.start, args.removed, int(match.group(1)))
    if args.write:
        path.write_text("\n".join(text[:first] + lines + text[last + 1:]) + "\n")
        print(f"wrote {path}: {len(lines) - 17} cells under except")
        return 0
    if text[first:last + 1] != lines:
        print(f"{path}: [frozen] differs from {args.removed}", file=sys.stderr)
        return 1
    print(f"{path}: [frozen] matches {args.removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
