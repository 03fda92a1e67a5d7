#!/usr/bin/env python3
"""Figures of flat timing's reports against their targets.

  coupling_bound.py --flat DIR REPORT:KEY=TARGET..

Each REPORT is DIR/REPORT.txt as scripts/flat_timing.tcl writes it (lines of a key and a value), KEY one of
its figures in ps, and TARGET the least value that passes. A report must also name no timed driver without
parasitics. Fails on a figure under its target, and on a report or figure that is missing or unread.
"""
import argparse
import os
import re
import sys

TARGET = re.compile(r"^([\w/.-]+):(\w+)=(-?\d+(\.\d+)?)$")


class BoundError(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise BoundError(f"missing {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise BoundError(f"{path}:{number}: unread line '{line.strip()}'")
            figures[words[0]] = words[1]
    if figures.get("unannotated_timed") != "0":
        raise BoundError(f"{path}: timed drivers without parasitics: {figures.get('unannotated_timed', 'not given')}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", required=True)
    parser.add_argument("targets", nargs="+")
    arguments = parser.parse_args()
    reports = {}
    misses = 0
    try:
        for target in arguments.targets:
            match = TARGET.match(target)
            if not match:
                raise BoundError(f"target '{target}': expected REPORT:KEY=VALUE")
            report, key, value = match.group(1), match.group(2), float(match.group(3))
            if report not in reports:
                reports[report] = read_report(os.path.join(arguments.flat, report + ".txt"))
            figures = reports[report]
            if key not in figures:
                raise BoundError(f"{report}.txt has no {key}")
            try:
                figure = float(figures[key])
            except ValueError:
                raise BoundError(f"{report}.txt: {key} '{figures[key]}' is no number")
            verdict = "pass" if figure >= value else "FAIL"
            if verdict == "FAIL":
                misses += 1
            print(f"{verdict}  {report} {key}: {figure:.1f} ps, target {value:.1f} ps")
    except (OSError, BoundError) as error:
        print(f"FAIL  coupling_bound: {error}")
        return 1
    if misses:
        print(f"FAIL  coupling_bound: {misses} of {len(arguments.targets)} figures under their targets")
        return 1
    print(f"pass  coupling_bound: {len(arguments.targets)} figures at or above their targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
