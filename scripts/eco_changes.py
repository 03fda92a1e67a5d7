#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized and moved against the frozen layout, with their sum held to a
share of the frozen layout's cells (fill, taps and blocks aside).

  eco_changes.py --frozen DEF --eco DEF --lef LEF.. [--limit-pct 4] [-o REPORT]
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_lef  # noqa: E402

# Classes that the count leaves out: fill and decaps, taps, hardened blocks and macros
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "BLOCK")


def read_components(path):
    """Design name and each component's master, status, place and orientation."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    design = None
    declared = None
    components = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"DESIGN (\S+) ;", line)
                if match:
                    design = match.group(1)
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement.split())
            statement = ""
            match = re.fullmatch(r"- (\S+) (\S+)(.*) ;", text)
            if not match:
                raise InputError(f"{path}: component not read: {text[:80]}")
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", match.group(3))
            if not place:
                raise InputError(f"{path}: component {match.group(1)} has no placement status")
            components[match.group(1)] = (match.group(2), place.group(1), place.group(2), place.group(3),
                                          place.group(4))
    if design is None or declared is None:
        raise InputError(f"{path}: no design name or COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return design, components


def counted(components, masters, path):
    cells = {}
    for name, row in components.items():
        master = masters.get(row[0])
        if master is None:
            raise InputError(f"{path}: master {row[0]} of {name} is in no LEF given")
        if not master["class"].startswith(SKIPPED_CLASSES):
            cells[name] = row
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True, help="the frozen level's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--limit-pct", type=float, default=4.0, help="most changes, in percent of the frozen cells")
    parser.add_argument("-o", "--output", help="report file")
    arguments = parser.parse_args()
    try:
        masters = read_lef(arguments.lef)
        frozen_design, frozen_all = read_components(arguments.frozen)
        eco_design, eco_all = read_components(arguments.eco)
        if frozen_design != eco_design:
            raise InputError(f"the frozen DEF holds {frozen_design}, the ECO's {eco_design}")
        frozen = counted(frozen_all, masters, arguments.frozen)
        eco = counted(eco_all, masters, arguments.eco)
        if not frozen:
            raise InputError(f"{arguments.frozen}: no cells to count")
    except InputError as error:
        print(f"eco_changes: {error}", file=sys.stderr)
        return 2

    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    kept = sorted(set(frozen) & set(eco))
    resized = [name for name in kept if eco[name][0] != frozen[name][0]]
    moved = [name for name in kept if eco[name][2:] != frozen[name][2:]]
    # A cell both resized and moved counts twice, as sign-off's figures count it.
    total = len(added) + len(removed) + len(resized) + len(moved)
    limit = arguments.limit_pct / 100 * len(frozen)
    passed = total <= limit

    lines = [f"{frozen_design}: {arguments.eco} against {arguments.frozen}",
             f"frozen cells {len(frozen)} (fill, taps and blocks aside), ECO cells {len(eco)}"]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        shown = " ".join(names[:5]) + (" ..." if len(names) > 5 else "")
        lines.append(f"  {label:<8} {len(names):6d}  {100 * len(names) / len(frozen):5.2f}%  {shown}".rstrip())
    lines.append(f"  {'sum':<8} {total:6d}  {100 * total / len(frozen):5.2f}%  limit {arguments.limit_pct:g}% "
                 f"= {limit:.1f}")
    lines.append(f"{'pass' if passed else 'FAIL'} eco changes of {frozen_design}: {total} "
                 f"({100 * total / len(frozen):.2f}%), limit {arguments.limit_pct:g}%")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
