#!/usr/bin/env python3
"""Nets of each level on the paths that fail the coupling bound, for the coupling repair of the ECO.

  coupling_nets.py --paths MODE=DUMP.. --top-spef SPEF --engine-spef SPEF --source TEXT -o DIR

Each DUMP is flat timing's list of failing paths (scripts/flat_timing.tcl with PATHS, at SS with every
coupling capacitance doubled). DIR gets kwle_engine.txt and kwle_top.txt, each line one of

  net NAME SLACK SHARE ENDPOINTS WORST_ENDPOINT
  out NAME SLACK ENDPOINTS WORST_ENDPOINT    (engine only: the pin that drives an output port on the path)
  in NAME SLACK ENDPOINTS WORST_ENDPOINT     (engine only: the first engine pin of a path that enters it)

in the level's own names: an engine's nets and pins without their instance, the worst over the six.
SLACK is the worst flat slack in ps of a failing path through it, SHARE the net's coupling capacitance over
its total in the SPEF (both levels' files as extracted, coupling once), ENDPOINTS the number of failing
endpoints (every mode, every engine) that it lies on.
"""
import argparse
import os
import re
import sys

ENGINE = re.compile(r"^u_engine_\d+/(.*)$")


class NetsError(Exception):
    pass


def read_dump(path, mode):
    paths = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                raise NetsError(f"{path}:{number}: expected endpoint, slack, startpoint and points")
            try:
                slack = float(fields[1])
            except ValueError:
                raise NetsError(f"{path}:{number}: slack '{fields[1]}' is no number")
            points = []
            for point in fields[3:]:
                parts = point.split("|")
                if len(parts) != 4:
                    raise NetsError(f"{path}:{number}: point '{point}' is not pin|arrival|cell|net")
                points.append(parts)
            paths.append((mode, fields[0], slack, points))
    if not paths:
        raise NetsError(f"{path}: no failing path")
    return paths


def local(name):
    match = ENGINE.match(name)
    return ("kwle_engine", match.group(1)) if match else ("kwle_top", name)


def note(table, key, slack, endpoint):
    entry = table.setdefault(key, [slack, set(), endpoint])
    if slack < entry[0]:
        entry[0] = slack
        entry[2] = endpoint
    entry[1].add(endpoint)


def collect(paths):
    nets = {"kwle_engine": {}, "kwle_top": {}}
    ports = {}
    pins = {}
    for mode, endpoint, slack, points in paths:
        label = f"{mode}:{endpoint}"
        previous = None
        for pin, _arrival, _cell, net in points:
            level, name = local(pin)
            if net:
                net_level, net_name = local(net)
                note(nets[net_level], net_name, slack, label)
            # An engine driver whose net leaves the engine drives one of its output ports
            if previous is not None:
                before = local(previous)[0]
                if before == "kwle_engine" and level == "kwle_top":
                    note(ports, local(previous)[1], slack, label)
                if before == "kwle_top" and level == "kwle_engine":
                    note(pins, name, slack, label)
            previous = pin
    return nets, ports, pins


def coupling_shares(path, wanted):
    """Coupling over total capacitance of the wanted nets, read from a SPEF file."""
    shares = {}
    names = {}
    net = None
    total = coupled = 0.0
    in_cap = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                    continue
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise NetsError(f"{path}: unreadable '{line.strip()}'")
                name = names.get(words[1], words[1]).replace("\\", "")
                net = name if name in wanted else None
                total = float(words[2])
                coupled = 0.0
                in_cap = False
                continue
            if net is None:
                continue
            if line.startswith("*CAP"):
                in_cap = True
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                if line.startswith("*END"):
                    shares[net] = coupled / total if total > 0 else 0.0
                    net = None
                in_cap = False
                continue
            if in_cap:
                words = line.split()
                if len(words) == 4:
                    coupled += float(words[3])
                elif len(words) != 3:
                    raise NetsError(f"{path}: unreadable *CAP line '{line.strip()}'")
    return shares


def write(path, header, rows):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(header + rows) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--paths", nargs="+", required=True, help="MODE=DUMP")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--source", required=True, help="what the dumps were timed on, for the header")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()
    try:
        paths = []
        for item in arguments.paths:
            mode, _, dump = item.partition("=")
            if not dump or mode not in ("func", "shift"):
                raise NetsError(f"'{item}': expected func=DUMP or shift=DUMP")
            paths += read_dump(dump, mode)
        for spef in (arguments.top_spef, arguments.engine_spef):
            if not os.path.isfile(spef):
                raise NetsError(f"missing {spef}")
        nets, ports, pins = collect(paths)
        shares = {"kwle_top": coupling_shares(arguments.top_spef, set(nets["kwle_top"])),
                  "kwle_engine": coupling_shares(arguments.engine_spef, set(nets["kwle_engine"]))}
        os.makedirs(arguments.out, exist_ok=True)
        for level in ("kwle_engine", "kwle_top"):
            missing = sorted(set(nets[level]) - set(shares[level]))
            if missing:
                raise NetsError(f"{level}: {len(missing)} nets not in its SPEF, such as {' '.join(missing[:3])}")
            header = [f"# Generated by scripts/coupling_nets.py: nets of {level} on the paths that fail the coupling "
                      f"bound ({arguments.source}); each net, port or pin with its worst slack in ps"]
            rows = []
            for name, (slack, ends, worst) in sorted(nets[level].items(), key=lambda item: (item[1][0], item[0])):
                rows.append(f"net {name} {slack:.1f} {shares[level][name]:.3f} {len(ends)} {worst}")
            if level == "kwle_engine":
                for kind, table in (("out", ports), ("in", pins)):
                    for name, (slack, ends, worst) in sorted(table.items(), key=lambda item: (item[1][0], item[0])):
                        rows.append(f"{kind} {name} {slack:.1f} {len(ends)} {worst}")
            write(os.path.join(arguments.out, f"{level}.txt"), header, rows)
            print(f"coupling_nets: {level}: {len(nets[level])} nets"
                  + (f", {len(ports)} output drivers, {len(pins)} entry pins" if level == "kwle_engine" else ""))
    except (OSError, NetsError) as error:
        print(f"coupling_nets: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
