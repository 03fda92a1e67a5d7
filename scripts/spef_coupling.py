#!/usr/bin/env python3
"""Copy of a SPEF file with the coupling capacitances of its data nets multiplied by a factor.

  spef_coupling.py --factor F -o OUT.spef IN.spef

A clock net keeps its coupling capacitances as extracted: the clock ports' nets (clk, pclk), the clock
tree's nets (clknet_*, clkmacro_*), and every net driven by a clock buffer (clkbuf_*, clkmacro_*) or a clock
gate (a cell named ICG*). Every other net's coupling entries in its *CAP section are multiplied by F, so
that flat timing with each coupling grounded once sees data nets with neighbours switching against them
(2) or with them (0), and the clock tree as sign-off times it. Ground capacitances and resistances are
copied unchanged. Fails on a missing file, a *CAP line it cannot read, a file with no net or no clock net.
"""
import argparse
import re
import sys

CLOCK_NET = re.compile(r"^(clk|pclk|clknet_.*|clkmacro_.*)$")
CLOCK_DRIVER_INSTANCE = re.compile(r"^(clkbuf_|clkmacro_)")
CLOCK_DRIVER_CELL = re.compile(r"^ICG")


class SpefError(Exception):
    pass


def leaf(name):
    """The last part of a hierarchical name, the divider '/' taken from the file's header."""
    return name.rsplit("/", 1)[-1]


def convert(source, target, factor):
    names = {}
    state = "header"
    nets = clock_nets = scaled = kept = 0
    section = []
    net_name = None
    is_clock = False

    def flush():
        target.writelines(section)
        section.clear()

    for number, line in enumerate(source, 1):
        words = line.split()
        if state == "header":
            if line.startswith("*NAME_MAP"):
                state = "map"
            elif line.startswith("*D_NET"):
                state = "net"
            else:
                target.write(line)
                continue
        if state == "map":
            if words and words[0].startswith("*") and len(words) == 2 and words[0] != "*NAME_MAP":
                names[words[0]] = words[1]
                target.write(line)
                continue
            if line.startswith("*D_NET"):
                state = "net"
            else:
                target.write(line)
                continue
        # Nets
        if line.startswith("*D_NET"):
            if len(words) < 3:
                raise SpefError(f"line {number}: unreadable *D_NET line")
            flush()
            nets += 1
            net_name = leaf(names.get(words[1], words[1]))
            is_clock = bool(CLOCK_NET.match(net_name))
            part = "conn"
            section.append(line)
            continue
        if net_name is None:
            target.write(line)
            continue
        if line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP"):
            part = "cap"
            if is_clock:
                clock_nets += 1
        elif line.startswith("*RES") or line.startswith("*INDUC"):
            part = "res"
        elif line.startswith("*END"):
            part = "end"
        elif part == "conn" and words and words[0] == "*I" and len(words) >= 3 and words[2] == "O":
            instance = leaf(names.get(words[1].split(":")[0], words[1].split(":")[0]))
            cell = words[words.index("*D") + 1] if "*D" in words else ""
            if not is_clock and (CLOCK_DRIVER_INSTANCE.match(instance) or CLOCK_DRIVER_CELL.match(cell)):
                is_clock = True
        elif part == "cap" and words:
            if len(words) == 4:
                try:
                    value = float(words[3])
                except ValueError:
                    raise SpefError(f"line {number}: unreadable coupling value '{words[3]}'")
                if is_clock:
                    kept += 1
                else:
                    line = f"{words[0]} {words[1]} {words[2]} {value * factor:.6g}\n"
                    scaled += 1
            elif len(words) != 3:
                raise SpefError(f"line {number}: unreadable *CAP line '{line.strip()}'")
        section.append(line)
    flush()
    if nets == 0:
        raise SpefError("no *D_NET in the file")
    if clock_nets == 0:
        raise SpefError("no clock net found")
    return nets, clock_nets, scaled, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()
    if not 0 <= arguments.factor <= 2:
        sys.exit(f"spef_coupling: FAIL factor {arguments.factor} is not from 0 to 2")
    try:
        with open(arguments.spef) as source, open(arguments.out, "w") as target:
            nets, clock_nets, scaled, kept = convert(source, target, arguments.factor)
    except (OSError, SpefError) as error:
        sys.exit(f"spef_coupling: FAIL {arguments.spef}: {error}")
    print(f"spef_coupling: {arguments.spef}: {nets} nets, {clock_nets} clock nets kept as extracted "
          f"({kept} coupling entries), {scaled} coupling entries of data nets times {arguments.factor:g}")


if __name__ == "__main__":
    main()
