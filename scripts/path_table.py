#!/usr/bin/env python3
"""Table of the paths in the timer's JSON reports, one line a path.

  path_table.py -o TABLE REPORT.json..

Each line is tab-separated: endpoint, slack, startpoint, then each point of the data path as
pin|arrival|cell|net, with the net named on driving pins and ports only. Times in ps. A report may hold
several JSON documents one after another. Fails on a missing or unreadable report and on a report
without paths.
"""
import argparse
import json
import os
import sys


class TableError(Exception):
    pass


def documents(path):
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    position = 0
    found = []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise TableError(f"{path}: {error}")
        found.append(document)
    return found


def picoseconds(value, where):
    if not isinstance(value, (int, float)):
        raise TableError(f"{where}: time '{value}' is no number")
    return value * 1e12


def line(check, where):
    for key in ("endpoint", "startpoint", "slack", "source_path"):
        if key not in check:
            raise TableError(f"{where}: path without {key}")
    fields = [check["endpoint"], f"{picoseconds(check['slack'], where):.1f}", check["startpoint"]]
    for point in check["source_path"]:
        if "pin" not in point or "arrival" not in point:
            raise TableError(f"{where}: point without pin or arrival")
        port = point.get("instance", "") == ""
        driver = "capacitance" in point or port
        cell = "" if port else point.get("cell", "")
        net = point.get("net", "") if driver else ""
        fields.append(f"{point['pin']}|{picoseconds(point['arrival'], where):.1f}|{cell}|{net}")
    if len(fields) < 4:
        raise TableError(f"{where}: path to {check['endpoint']} has no points")
    return "\t".join(fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    try:
        lines = []
        for path in arguments.reports:
            if not os.path.isfile(path):
                raise TableError(f"missing {path}")
            for number, document in enumerate(documents(path), 1):
                if not isinstance(document, dict) or "checks" not in document:
                    raise TableError(f"{path}: document {number} has no checks")
                lines += [line(check, f"{path} document {number}") for check in document["checks"]]
        if not lines:
            raise TableError("no path in " + " ".join(arguments.reports))
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except (OSError, TableError) as error:
        print(f"path_table: FAIL {error}", file=sys.stderr)
        return 1
    print(f"path_table: {len(lines)} paths in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
