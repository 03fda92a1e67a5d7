#!/usr/bin/env python3
"""Copy of OpenRCX extraction rules with the coupling column of every capacitance table multiplied.

  bound_rules.py --factor F -o OUT RULES

The coupling repair times its level with these rules as its model of the coupling bound, which doubles
every coupling capacitance of sign-off's parasitics in flat timing. The layout tool's extraction counts
coupling apart from sign-off's, so F is the factor that gives the bound's slack there, found per level.
Ground (fringe) entries and resistances are copied unchanged.
"""
import argparse
import re
import sys

HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER|DIAGOVER|DIAGOVERUNDER)$")
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|DIAGOVER)( \d+)?( UNDER \d+)?$")
DIST = re.compile(r"^DIST count (\d+) width (\S+)$")
PLAIN = re.compile(r"^(DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate .*|DensityModel \d+|END DensityModel( \d+)?|"
                   r"WIDTH Table \d+ entries:.*|END DIST)$")


class RulesError(Exception):
    pass


def convert(lines, factor, where):
    if not lines or not lines[0].startswith("Extraction Rules"):
        raise RulesError(f"{where}: not an OpenRCX rules file")
    output = [lines[0]]
    kind = None
    rows_left = 0
    scaled = 0
    ended = False
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if rows_left:
            words = text.split()
            try:
                values = [float(word) for word in words]
            except ValueError:
                values = []
            if len(values) != 4:
                raise RulesError(f"{where}:{number}: expected a row of four numbers, found '{line}'")
            rows_left -= 1
            if kind != "RESOVER" and values[1] != 0.0:
                words[1] = f"{values[1] * factor:.7g}"
                scaled += 1
            output.append(" ".join(words))
            continue
        output.append(line)
        header = HEADER.match(text)
        if header:
            kind = header.group(2)
            continue
        dist = DIST.match(text)
        if dist:
            if kind is None:
                raise RulesError(f"{where}:{number}: table outside a metal")
            rows_left = int(dist.group(1))
            continue
        if text.startswith("END DensityModel"):
            ended = True
        if text == "" or SECTION.match(text) or PLAIN.match(text):
            continue
        raise RulesError(f"{where}:{number}: unparsed line '{line}'")
    if rows_left:
        raise RulesError(f"{where}: ends inside a table, {rows_left} rows short")
    if not ended:
        raise RulesError(f"{where}: no 'END DensityModel': the file is cut short")
    if not scaled:
        raise RulesError(f"{where}: no coupling entry")
    return output, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("rules")
    arguments = parser.parse_args()
    try:
        if not 0.0 <= arguments.factor <= 4.0:
            raise RulesError(f"factor {arguments.factor}: expected 0 to 4")
        with open(arguments.rules) as handle:
            lines = handle.read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        output, scaled = convert(lines, arguments.factor, arguments.rules)
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(output) + "\n")
    except (OSError, RulesError) as error:
        print(f"bound_rules: FAIL {error}", file=sys.stderr)
        return 1
    print(f"bound_rules: {scaled} coupling entries of {arguments.rules} times {arguments.factor:g} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
