#!/usr/bin/env python3
"""Setup endpoints that fail the coupling bound, sorted by level, net class and cause, and compared between layouts."""
import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

MODES = ("func", "shift")
SETTINGS = ("frozen_x1", "frozen_x0", "eco_x0", "eco_x1", "eco_x2")
ENGINE = re.compile(r"^(u_engine_\d+)/(.*)$")
DRIVE = re.compile(r"x(p\d+|\d+)f?_ASAP7_75t_(SL|L|R)$")
WEAK_SIZES = {"1", "2", "p33", "p5"}
REPEATER = re.compile(r"^(BUFx|INVx|HB\d)")
SCAN_PORT = re.compile(r"^(scan_|apb_|presetn$|pclk$)")
PCLK_INSTANCE = re.compile(r"^(u_regs\.|u_rst\.u_apb_sync\.)")
FANOUT_LIMIT = 16
LONG_NET_UM = 100.0
CHUNK = 1000
LEVELS = ("engine-internal", "top-internal", "crossing")
CLASSES = ("scan and APB", "engine ports", "spine bus on M7", "fan-out tree", "other logic")
MOST_LABELS = 3
DIGESTS = {}

CLASS_RULE = (
    "Net class, the first that applies: (1) scan and APB: shift mode, a start or end on a scan_*, apb_*, "
    "presetn or pclk port, or a start or end in the pclk domain (u_regs, u_rst.u_apb_sync). (2) engine "
    "ports: the path passes an engine pin. (3) spine bus: a top net of the path has wire on M7. (4) fan-out "
    f"tree: a net of the path reaches {FANOUT_LIMIT} or more sinks, counted through the buffers and inverters "
    "it feeds. (5) other logic."
)
CAUSE_RULE = (
    "Cause, from the stage whose delay grows most from ECO x1 to ECO x2 (the launch is left out): "
    f"wire length when that stage's nets are routed {LONG_NET_UM:.0f} um or more in total, else driver "
    "strength when its cell is of size x1, x2, xp33 or xp5 or of the L threshold, else strong driver on a "
    "short net."
)


class DiagnosisError(Exception):
    pass


def fail(message):
    raise DiagnosisError(message)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


# Path dumps


class Path:
    def __init__(self, endpoint, slack_text, startpoint, points):
        self.endpoint = endpoint
        self.slack_text = slack_text
        self.slack = float(slack_text)
        self.startpoint = startpoint
        self.points = points

    @property
    def negative(self):
        # A slack written as -0.0 is negative by less than 0.05 ps and fails
        return self.slack_text.startswith("-")

    def pins(self):
        return [point[0] for point in self.points]


def read_json_paths(path, text):
    decoder = json.JSONDecoder()
    paths = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            report, position = decoder.raw_decode(text, position)
            checks = report["checks"]
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{path}: cannot read the timer's report at character {position}: {error}")
        for check in checks:
            try:
                points = []
                for point in check["source_path"]:
                    # Driving pins and ports carry their load's capacitance
                    net = point.get("net") or point["pin"] if "capacitance" in point else ""
                    cell = "" if point["cell"] == "kwle_top" else point["cell"]
                    points.append((point["pin"], point["arrival"] * 1e12, cell, net))
                slack = check["slack"] * 1e12
            except (KeyError, TypeError) as error:
                fail(f"{path}: check of {check.get('endpoint')} without {error}")
            if not points or points[-1][0] != check["endpoint"]:
                fail(f"{path}: check of {check.get('endpoint')} does not end at its endpoint")
            paths.append(Path(check["endpoint"], f"{slack:.1f}", points[0][0], points))
    return paths


def read_paths(path):
    with open(need(path)) as source:
        text = source.read()
    if text.lstrip().startswith("{"):
        paths = read_json_paths(path, text)
        if not paths:
            fail(f"{path}: no endpoint")
        return paths
    paths = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3 or not fields[0] or not fields[2]:
            fail(f"{path}:{number}: expected endpoint, slack, startpoint and points")
        try:
            float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: slack {fields[1]!r} is not a number")
        points = []
        for field in fields[3:]:
            parts = field.split("|")
            if len(parts) != 4 or not parts[0]:
                fail(f"{path}:{number}: point {field!r} is not pin|arrival|cell|net")
            try:
                arrival = float(parts[1])
            except ValueError:
                fail(f"{path}:{number}: arrival {parts[1]!r} is not a number")
            points.append((parts[0], arrival, parts[2], parts[3]))
        if points and (points[0][0] != fields[2] or points[-1][0] != fields[0]):
            fail(f"{path}:{number}: points do not run from {fields[2]} to {fields[0]}")
        # The tab-separated form leaves a start port's net empty, the JSON form names it after the port: name it
        # here too, so that both forms class and stage the path alike
        if points and "/" not in points[0][0] and not points[0][3]:
            points[0] = points[0][:3] + (points[0][0],)
        paths.append(Path(fields[0], fields[1], fields[2], points))
    if not paths:
        fail(f"{path}: no endpoint")
    return paths


def read_dump(path):
    by_end = {}
    for item in read_paths(path):
        if item.endpoint in by_end:
            fail(f"{path}: endpoint {item.endpoint} written twice")
        by_end[item.endpoint] = item
    return by_end


# Netlist instances


def netlist_instances(path):
    instance = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")
    names = set()
    with open(need(path)) as source:
        for line in source:
            match = instance.match(line)
            if match:
                names.add(unescape(match.group(1)))
    if not names:
        fail(f"{path}: no instance")
    return names


# DEF connectivity and routing


class Layout:
    def __init__(self):
        self.cells = {}
        self.connections = {}
        self.net_of_pin = {}
        self.length = {}
        self.top_layer = {}


def read_def(path, routed_nets):
    layout = Layout()
    section = None
    net = None
    header = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def close_header():
        pins = [(unescape(a), unescape(b)) for a, b in connection.findall(" ".join(header))]
        layout.connections[net] = pins
        for pin in pins:
            layout.net_of_pin[pin] = net

    with open(need(path)) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                if section == "nets" and header:
                    close_header()
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    layout.cells[unescape(fields[1])] = fields[2]
                continue

            # Nets: the header lists the pins, the routing follows from + ROUTED
            if stripped.startswith("- "):
                if header:
                    close_header()
                fields = stripped.split(None, 2)
                net = unescape(fields[1])
                header = [fields[2] if len(fields) > 2 else ""]
                if "+" in header[0]:
                    header[0] = header[0].split("+")[0]
                    close_header()
                    header = []
                continue
            if header:
                if stripped.startswith("+"):
                    close_header()
                    header = []
                else:
                    header.append(stripped.split("+")[0])
                    if "+" in stripped:
                        close_header()
                        header = []
                        continue
                    continue
            if net not in routed_nets:
                continue
            words = stripped.split()
            if "ROUTED" in words:
                words = words[words.index("ROUTED") + 1:]
            elif words and words[0] == "NEW":
                words = words[1:]
            else:
                continue
            if not words or not words[0].startswith("M"):
                continue
            layer = int(words[0][1:]) if words[0][1:].isdigit() else 0
            coordinates = point.findall(" ".join(words[1:]))
            previous = None
            length = 0
            for x_text, y_text in coordinates:
                if previous is None:
                    previous = (int(x_text), int(y_text))
                    continue
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            if length:
                layout.length[net] = layout.length.get(net, 0) + length / 1000.0
                layout.top_layer[net] = max(layout.top_layer.get(net, 0), layer)
    if not layout.connections:
        fail(f"{path}: no net")
    return layout


def tree_sinks(layout, net, driver, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return 0
    seen.add(net)
    count = 0
    for instance, pin in layout.connections.get(net, []):
        if (instance, pin) == driver:
            continue
        cell = layout.cells.get(instance, "")
        output = layout.net_of_pin.get((instance, "Y"))
        if instance != "PIN" and REPEATER.match(cell) and pin == "A" and output:
            count += tree_sinks(layout, output, (instance, "Y"), seen)
        else:
            count += 1
    return count


# SPEF capacitances


def read_spef(path, wanted):
    capacitance = {}
    index = {}
    with open(need(path)) as source:
        state = "header"
        current = None
        for line in source:
            if state == "header":
                if line.startswith("*NAME_MAP"):
                    state = "map"
                continue
            if state == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    state = "nets"
                elif line.startswith("*"):
                    key, _, name = line.strip().partition(" ")
                    name = unescape(name)
                    if name in wanted:
                        index[key] = name
                    continue
                else:
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                current = index.get(fields[1])
                if current is not None:
                    capacitance[current] = [float(fields[2]), 0.0, 0.0]
                continue
            if current is None:
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                current = None
                continue
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 3 and fields[0].isdigit():
                capacitance[current][1] += float(fields[2])
            elif len(fields) == 4 and fields[0].isdigit():
                capacitance[current][2] += float(fields[3])
            elif not line.startswith("*"):
                fail(f"{path}: cannot read *CAP line {line.strip()!r} of {current}")
    if not capacitance and wanted:
        fail(f"{path}: none of the {len(wanted)} nets found")
    return capacitance


# Levels and stages


def split_level(name):
    match = ENGINE.match(name)
    return (match.group(1), match.group(2)) if match else (None, name)


def instance_pin(pin):
    level, local = split_level(pin)
    if "/" not in local:
        return level, ("PIN", local)
    instance, _, name = local.rpartition("/")
    return level, (instance, name)


def stages(path):
    """Rows of (pin, cell, net, delay): the launch, each driver with the wire before it, the endpoint's wire."""
    drivers = [point for point in path.points[:-1] if point[3]]
    if not drivers:
        return []
    rows = [(drivers[0][0], drivers[0][2], drivers[0][3], drivers[0][1])]
    for before, after in zip(drivers, drivers[1:]):
        rows.append((after[0], after[2], after[3], after[1] - before[1]))
    last = path.points[-1]
    rows.append((last[0], last[2], drivers[-1][3], last[1] - drivers[-1][1]))
    return rows


def stage_loads(path):
    """Per driver pin, the pin it drives on the path."""
    loads = {}
    points = path.points
    for number, point in enumerate(points[:-1]):
        if point[3]:
            loads[point[0]] = points[number + 1][0]
    return loads


def level_of(path):
    engines = {split_level(point[0])[0] for point in path.points}
    if engines == {None}:
        return "top-internal"
    if len(engines) == 1:
        return "engine-internal"
    return "crossing"


def relative_endpoint(path):
    return split_level(path.endpoint)[1]


class Design:
    """Both levels' layouts and parasitics, looked up by a flat net or pin name."""

    def __init__(self, top, engine, top_spef, engine_spef):
        self.layouts = {None: top, "engine": engine}
        self.spefs = {None: top_spef, "engine": engine_spef}

    @staticmethod
    def key(name):
        level, local = split_level(name)
        return (None if level is None else "engine"), local

    def stage_nets(self, driver_pin, net, load_pin):
        """The driver's net, and the net on the other side when the load sits at the other level."""
        nets = [self.key(net)]
        if load_pin:
            level, pin = instance_pin(load_pin)
            side = None if level is None else "engine"
            if side != nets[0][0]:
                other = self.layouts[side].net_of_pin.get(pin)
                if other:
                    nets.append((side, other))
        return nets

    def length(self, nets):
        return sum(self.layouts[side].length.get(name, 0.0) for side, name in nets)

    def top_layer(self, nets):
        return max((self.layouts[side].top_layer.get(name, 0) for side, name in nets), default=0)

    def capacitance(self, nets):
        total = ground = coupling = 0.0
        found = False
        for side, name in nets:
            entry = self.spefs[side].get(name)
            if entry:
                found = True
                total += entry[0]
                ground += entry[1]
                coupling += entry[2]
        return (total * 1000.0, coupling / total if total else 0.0) if found else (None, None)

    def sinks(self, net, driver_pin):
        side, local = self.key(net)
        layout = self.layouts[side]
        if driver_pin is None:
            return len(layout.connections.get(local, [])) - 1
        return tree_sinks(layout, local, instance_pin(driver_pin)[1])


def weak(cell):
    match = DRIVE.search(cell or "")
    return bool(match) and (match.group(1) in WEAK_SIZES or match.group(2) == "L")


def net_class(mode, path, design):
    ends = (path.startpoint, path.endpoint)
    ports = [name for name in ends if "/" not in name]
    if mode == "shift" or any(SCAN_PORT.match(name) for name in ports) or \
            any(PCLK_INSTANCE.match(split_level(name)[1]) for name in ends):
        return "scan and APB"
    if level_of(path) == "crossing":
        return "engine ports"
    for point in path.points:
        net = point[3]
        if net and split_level(net)[0] is None and design.top_layer([(None, net)]) >= 7:
            return "spine bus on M7"
    for point in path.points[:-1]:
        if point[3] and design.sinks(point[3], point[0] if "/" in point[0] else None) >= FANOUT_LIMIT:
            return "fan-out tree"
    return "other logic"


def cause(path, growth, design):
    rows = stages(path)[1:]
    if not rows:
        fail(f"{path.endpoint}: no stage")
    loads = stage_loads(path)
    best = max(rows, key=lambda row: growth.get(row[0], float("-inf")))
    if best[0] not in growth:
        fail(f"{path.endpoint}: no growth for any stage")
    driver = best[0]
    if driver == path.endpoint:
        driver = [row for row in rows if row[0] != path.endpoint][-1][0] if len(rows) > 1 else driver
        cell = next(point[2] for point in path.points if point[0] == driver)
    else:
        cell = best[1]
    nets = design.stage_nets(driver, best[2], loads.get(driver))
    length = design.length(nets)
    if length >= LONG_NET_UM:
        label = "wire length"
    elif weak(cell):
        label = "driver strength"
    else:
        label = "strong driver, short net"
    return label, best, growth[best[0]], length, cell


def stage_growth(first, second):
    """Per stage pin, the delay of second minus the delay of first."""
    before = {row[0]: row[3] for row in stages(first)}
    return {row[0]: row[3] - before[row[0]] for row in stages(second) if row[0] in before}


# Tables


def table(headers, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[i])] + [len(row[i]) for row in cells]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{h:{a}{w}}" for h, a, w in zip(headers, aligns, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(f"{v:{a}{w}}" for v, a, w in zip(row, aligns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "" if value is None else f"{value:,.1f}"


def group_rows(records, key, order):
    rows = []
    for name in order:
        members = [record for record in records if record[key] == name]
        if not members:
            continue
        new = [record for record in members if record["new"]]
        rows.append([name, len(members), len(new), ps(min(r["slack"] for r in members)),
                     ps(sum(r["slack"] for r in members)),
                     len({r["relative"] for r in members})])
    return rows


# Inputs


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("ends", "pins", "report", "compare"),
                        help="ends: start and end of every failing ECO path; pins: their pins for each layout; "
                             "report: the diagnosis; compare: failing endpoints by level and net class, per dump")
    for mode in MODES:
        parser.add_argument(f"--{mode}-eco", help=f"{mode} path dump of the ECO layouts, SS x2")
        parser.add_argument(f"--{mode}-frozen", help=f"{mode} path dump of the frozen layouts, SS x2")
    parser.add_argument("--dump", nargs=5, action="append", default=[],
                        metavar=("MODE", "LABEL", "DUMP", "TOP_DEF", "ENGINE_DEF"),
                        help="compare: a path dump at SS x2 with its label and the DEFs of the layouts it was timed "
                             f"on; at most {MOST_LABELS} labels a mode")
    parser.add_argument("--allow-empty", nargs=2, action="append", default=[], metavar=("MODE", "LABEL"),
                        help="compare: this dump is an empty file, since no endpoint fails")
    parser.add_argument("--stand-in-layout", nargs=2, action="append", default=[], metavar=("MODE", "LABEL"),
                        help="compare: this dump's DEFs stand in for layouts that were not kept; its path nets "
                             "missing from them are counted and noted instead of refused")
    parser.add_argument("--timed", nargs="+", action="append", default=[], metavar="MODE SETTING FILE",
                        help="PATH_PINS timings: mode, setting (eco_x2, eco_x1, eco_x0, frozen_x1, frozen_x0) and one "
                             "or more of its files (the timer's JSON or the tab-separated form)")
    parser.add_argument("--frozen-engine-netlist", help="the frozen engine's netlist, for pins")
    parser.add_argument("--top-def")
    parser.add_argument("--engine-def")
    parser.add_argument("--top-spef")
    parser.add_argument("--engine-spef")
    parser.add_argument("--out-dir", help="folder of the pin files (ends, pins)")
    parser.add_argument("-o", "--output", help="report file (default stdout)")
    arguments = parser.parse_args(argv)
    dumps = tuple(f"{mode}_{layout}" for mode in MODES for layout in ("eco", "frozen"))
    needed = {"pins": ("out_dir", "frozen_engine_netlist") + dumps, "ends": ("out_dir",) + dumps,
              "report": ("top_def", "engine_def", "top_spef", "engine_spef") + dumps,
              "compare": ("dump",)}[arguments.action]
    for name in needed:
        if not getattr(arguments, name):
            parser.error(f"{arguments.action} needs --{name.replace('_', '-')}")
    return arguments


def read_timed(arguments):
    timed = defaultdict(dict)
    for entry in arguments.timed:
        if len(entry) < 3 or entry[0] not in MODES:
            fail(f"--timed {' '.join(entry)}: expected a mode, a setting and files")
        mode, setting = entry[0], entry[1]
        for path in entry[2:]:
            for item in read_paths(path):
                if not item.points:
                    fail(f"{path}: {item.endpoint} timed without points (more than 1023 paths in one session?)")
                timed[(mode, setting)][tuple(item.pins())] = item
    return timed


def failing_paths(arguments, timed):
    """Per mode, the ECO dump's failing endpoints with the points of each path."""
    result = {}
    for mode in MODES:
        dump = read_dump(getattr(arguments, f"{mode}_eco"))
        by_end = {item.endpoint: item for item in timed.get((mode, "eco_x2"), {}).values()}
        paths = {}
        for endpoint, item in dump.items():
            if not item.negative:
                continue
            if not item.points:
                again = by_end.get(endpoint)
                if again is None or again.startpoint != item.startpoint:
                    continue
                item = Path(endpoint, item.slack_text, item.startpoint, again.points)
            paths[endpoint] = item
        result[mode] = (dump, paths)
    return result


def write_chunks(lines, stem):
    names = []
    for number in range(0, len(lines), CHUNK):
        name = f"{stem}_{number // CHUNK}.txt"
        with open(name, "w") as target:
            target.write("\n".join(lines[number:number + CHUNK]) + "\n")
        names.append(name)
    return names


# Actions


def action_ends(arguments):
    dumps = {name: read_dump(getattr(arguments, name)) for name in ("func_eco", "func_frozen", "shift_eco",
                                                                     "shift_frozen")}
    os.makedirs(arguments.out_dir, exist_ok=True)
    for mode in MODES:
        dump = dumps[f"{mode}_eco"]
        lines = [f"{item.startpoint} {item.endpoint}" for item in dump.values() if item.negative]
        # The timer keeps the points of about 1023 paths a session, so each file holds at most CHUNK lines
        for name in write_chunks(lines, os.path.join(arguments.out_dir, f"ends_{mode}")):
            print(name)
    return 0


def action_pins(arguments):
    timed = read_timed(arguments)
    frozen_instances = netlist_instances(arguments.frozen_engine_netlist)
    for mode, (dump, paths) in failing_paths(arguments, timed).items():
        missing = [endpoint for endpoint, item in dump.items() if item.negative and endpoint not in paths]
        if missing:
            fail(f"{mode}: {len(missing)} failing endpoints without points, such as {missing[0]}; time their "
                 "start and end first (ends, then --timed {mode} eco_x2)")
        every = [" ".join(item.pins()) for item in paths.values()]
        frozen = []
        for item in paths.values():
            engine_instances = {instance_pin(pin)[1][0] for pin in item.pins() if split_level(pin)[0]}
            if engine_instances - {"PIN"} <= frozen_instances:
                frozen.append(" ".join(item.pins()))
        for name in write_chunks(every, os.path.join(arguments.out_dir, f"pins_{mode}_eco")):
            print(name)
        for name in write_chunks(frozen, os.path.join(arguments.out_dir, f"pins_{mode}_frozen")):
            print(name)
        print(f"{mode}: {len(every)} paths, {len(frozen)} with all pins in the frozen netlists", file=sys.stderr)
    return 0


def action_report(arguments):
    timed = read_timed(arguments)
    failing = failing_paths(arguments, timed)
    frozen_dumps = {mode: read_dump(getattr(arguments, f"{mode}_frozen")) for mode in MODES}

    # Nets to look up
    wanted = {None: set(), "engine": set()}
    for dump, paths in failing.values():
        for item in paths.values():
            for point in item.points:
                if point[3]:
                    side, local = Design.key(point[3])
                    wanted[side].add(local)
    top = read_def(arguments.top_def, wanted[None])
    engine = read_def(arguments.engine_def, wanted["engine"])
    design = Design(top, engine, {}, {})
    for dump, paths in failing.values():
        for item in paths.values():
            loads = stage_loads(item)
            for point in item.points:
                if point[3]:
                    for side, name in design.stage_nets(point[0], point[3], loads.get(point[0])):
                        wanted[side].add(name)
    top = read_def(arguments.top_def, wanted[None])
    engine = read_def(arguments.engine_def, wanted["engine"])
    design = Design(top, engine, read_spef(arguments.top_spef, wanted[None]),
                    read_spef(arguments.engine_spef, wanted["engine"]))

    out = []
    out.append("Coupling bound, SS x2 setup: failing endpoints after the 1.0.1 ECO")
    out.append("")
    out.append(CLASS_RULE)
    out.append(CAUSE_RULE)
    out.append("")
    records = {}
    for mode in MODES:
        dump, paths = failing[mode]
        frozen = frozen_dumps[mode]
        negative = [item for item in dump.values() if item.negative]
        missing = [item.endpoint for item in negative if item.endpoint not in paths]
        if missing:
            fail(f"{mode}: {len(missing)} failing endpoints without points, such as {missing[0]}")
        x1 = {tuple(k): v for k, v in timed.get((mode, "eco_x1"), {}).items()}
        mode_records = []
        for item in paths.values():
            before = frozen.get(item.endpoint)
            new = before is None or not before.negative
            reference = x1.get(tuple(item.pins()))
            if reference is None:
                fail(f"{mode}: {item.endpoint} has no ECO x1 timing of its pins")
            label, row, growth, length, cell = cause(item, stage_growth(reference, item), design)
            mode_records.append({
                "path": item, "endpoint": item.endpoint, "slack": item.slack, "new": new,
                "frozen": None if before is None else before.slack,
                "level": level_of(item), "class": net_class(mode, item, design), "cause": label,
                "stage": row[0], "growth": growth, "length": length, "cell": cell,
                "relative": relative_endpoint(item) if level_of(item) != "top-internal" else item.endpoint,
                "x1": reference.slack,
            })
        records[mode] = mode_records

        # Counts
        both = [r for r in mode_records if not r["new"]]
        out.append(f"{mode}: {len(negative)} endpoints fail with the ECO's RC, {sum(r['new'] for r in mode_records)}"
                   f" of them new, {len(both)} failing frozen too; {sum(1 for i in frozen.values() if i.negative)}"
                   " fail frozen.")
        worst = min(mode_records, key=lambda r: r["slack"])
        out.append(f"  worst {ps(worst['slack'])} ps, TNS {ps(sum(r['slack'] for r in mode_records))} ps; "
                   f"frozen worst {ps(min(i.slack for i in frozen.values()))} ps, "
                   f"TNS {ps(sum(i.slack for i in frozen.values() if i.negative))} ps")
        gone = [e for e, i in frozen.items() if i.negative and e not in paths]
        out.append(f"  failing frozen and passing after the ECO: {len(gone)}")
        out.append("")
        if both:
            out.append(f"{mode}: endpoints failing in both, slack growth (ECO minus frozen)")
            growth_rows = sorted(both, key=lambda r: r["slack"])
            out.append(table(["endpoint", "frozen", "ECO", "growth"],
                             [[r["endpoint"], ps(r["frozen"]), ps(r["slack"]), ps(r["slack"] - r["frozen"])]
                              for r in growth_rows[:12]]))
            total = sum(r["slack"] - r["frozen"] for r in both)
            out.append(f"  {len(both)} endpoints, growth {ps(total / len(both))} ps on average, "
                       f"{ps(min(r['slack'] - r['frozen'] for r in both))} at most; "
                       f"their TNS {ps(sum(r['frozen'] for r in both))} ps frozen, "
                       f"{ps(sum(r['slack'] for r in both))} ps after")
            out.append("")
        headers = ["group", "count", "new", "worst", "TNS", "unique"]
        for key, order in (("level", LEVELS), ("class", CLASSES),
                           ("cause", ("wire length", "driver strength", "strong driver, short net"))):
            out.append(f"{mode}: by {key} (unique: engine-relative endpoints)")
            out.append(table(headers, group_rows(mode_records, key, order)))
            out.append("")
        out.append(f"{mode}: level by class, count (worst ps)")
        cross = []
        for level in LEVELS:
            row = [level]
            for name in CLASSES:
                members = [r for r in mode_records if r["level"] == level and r["class"] == name]
                row.append(f"{len(members)} ({ps(min(r['slack'] for r in members))})" if members else "0")
            cross.append(row)
        out.append(table(["level"] + list(CLASSES), cross))
        out.append("")
        out.append(f"{mode}: cause by class, count")
        causes = ("wire length", "driver strength", "strong driver, short net")
        out.append(table(["class"] + list(causes),
                         [[name] + [sum(1 for r in mode_records if r["class"] == name and r["cause"] == c)
                                    for c in causes] for name in CLASSES]))
        out.append("")
        stage_counts = defaultdict(list)
        for r in mode_records:
            stage_counts[(r["stage"], r["cell"])].append(r["growth"])
        out.append(f"{mode}: stages that grow most on the most endpoints (ECO x1 to x2)")
        top_stages = sorted(stage_counts.items(), key=lambda kv: -len(kv[1]))[:10]
        out.append(table(["stage", "cell", "endpoints", "growth ps"],
                         [[s, c, len(g), f"{min(g):.1f} to {max(g):.1f}"] for (s, c), g in top_stages]))
        out.append("")

        # Worst path of each group
        chosen = {}
        for key in ("level", "class", "cause"):
            for r in mode_records:
                name = r[key]
                if (key, name) not in chosen or r["slack"] < chosen[(key, name)]["slack"]:
                    chosen[(key, name)] = r
        by_end = defaultdict(list)
        for (key, name), r in chosen.items():
            by_end[r["endpoint"]].append(name)
        for endpoint, names in sorted(by_end.items(), key=lambda kv: chosen_slack(records[mode], kv[0])):
            r = next(r for r in mode_records if r["endpoint"] == endpoint)
            out.append(f"{mode}: worst path of {', '.join(names)}: {r['path'].startpoint} to {endpoint}, "
                       f"{ps(r['slack'])} ps at ECO x2, {ps(r['x1'])} ps at ECO x1")
            out.extend(stage_table(mode, r["path"], timed, design))
            out.append("")
    text = "\n".join(out) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)
    return 0


def chosen_slack(records, endpoint):
    return next(r["slack"] for r in records if r["endpoint"] == endpoint)


def stage_table(mode, path, timed, design):
    pins = tuple(path.pins())
    versions = {}
    for setting in SETTINGS:
        item = timed.get((mode, setting), {}).get(pins)
        if item is not None:
            versions[setting] = {row[0]: row[3] for row in stages(item)}
    lines = []
    absent = [s for s in SETTINGS if s not in versions]
    if any(s.startswith("frozen") for s in absent):
        lines.append("  The path's pins do not all exist in the frozen netlists (or it was not timed there).")
    loads = stage_loads(path)
    rows = []
    for pin, cell, net, delay in stages(path):
        nets = design.stage_nets(pin, net, loads.get(pin)) if pin != path.endpoint else [design.key(net)]
        total, share = design.capacitance(nets)
        values = [versions.get(s, {}).get(pin) for s in SETTINGS]
        coupling = None if values[4] is None or values[3] is None else values[4] - values[3]
        update = None if values[2] is None or values[1] is None else values[2] - values[1]
        name = "launch " + pin if pin == path.startpoint else ("wire to " + pin if pin == path.endpoint else pin)
        rows.append([name, cell, net if pin != path.endpoint else ""] + [ps(v) for v in values] +
                    [ps(coupling), ps(update), "" if total is None else f"{total:.1f}",
                     "" if share is None else f"{100 * share:.0f}%",
                     f"{design.length(nets):.0f}" if pin != path.endpoint else "",
                     f"M{design.top_layer(nets)}" if pin != path.endpoint and design.top_layer(nets) else ""])
    rows.append(["arrival at the endpoint", "", ""] +
                [ps(timed[(mode, s)][pins].points[-1][1]) if (mode, s) in timed and pins in timed[(mode, s)]
                 else "" for s in SETTINGS] + ["", "", "", "", "", ""])
    rows.append(["slack", "", ""] +
                [ps(timed[(mode, s)][pins].slack) if (mode, s) in timed and pins in timed[(mode, s)]
                 else "" for s in SETTINGS] + ["", "", "", "", "", ""])
    headers = ["stage (driver pin)", "cell", "net", "frz x1", "frz x0", "ECO x0", "ECO x1", "ECO x2",
               "x2-x1", "upd x0", "C fF", "cpl", "um", "top"]
    lines.append(table(headers, rows, ["<", "<", "<"] + [">"] * 11))
    return lines


# Comparison of dumps


class Compared:
    def __init__(self, mode, label, path, top_def, engine_def):
        self.mode = mode
        self.label = label
        self.path = path
        self.top_def = top_def
        self.engine_def = engine_def
        self.empty = False
        self.stand_in = False
        self.endpoints = 0
        self.failing = []
        self.records = []
        self.foreign = []
        self.absent = set()


def compared_dumps(arguments):
    dumps = {}
    for mode, label, path, top_def, engine_def in arguments.dump:
        if mode not in MODES:
            fail(f"--dump {mode} {label}: the mode is not one of {', '.join(MODES)}")
        if (mode, label) in dumps:
            fail(f"--dump {mode} {label}: given twice")
        dumps[(mode, label)] = Compared(mode, label, path, top_def, engine_def)
    for mode in MODES:
        count = sum(1 for key in dumps if key[0] == mode)
        if not count:
            fail(f"no {mode} dump")
        if count > MOST_LABELS:
            fail(f"{count} {mode} dumps, at most {MOST_LABELS}")
    for option, attribute in (("allow_empty", "empty"), ("stand_in_layout", "stand_in")):
        for mode, label in getattr(arguments, option):
            if (mode, label) not in dumps:
                fail(f"--{option.replace('_', '-')} {mode} {label}: no such --dump")
            setattr(dumps[(mode, label)], attribute, True)
    return list(dumps.values())


def read_compared(dump):
    if dump.empty:
        if not os.path.isfile(dump.path):
            fail(f"missing file {dump.path}")
        with open(dump.path) as source:
            if source.read().strip():
                fail(f"{dump.path}: given as empty (--allow-empty {dump.mode} {dump.label}) but it is not")
        return
    if os.path.isfile(dump.path) and not os.path.getsize(dump.path):
        fail(f"{dump.path} is empty; give --allow-empty {dump.mode} {dump.label} if no endpoint fails there")
    paths = read_dump(dump.path)
    dump.endpoints = len(paths)
    for item in paths.values():
        if not item.negative:
            continue
        if not item.points:
            fail(f"{dump.path}: {item.endpoint} fails without path points, so its level and class cannot be read")
        dump.failing.append(item)


def digest(path):
    name = os.path.realpath(path)
    if name not in DIGESTS:
        hasher = hashlib.sha256()
        with open(name, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                hasher.update(block)
        DIGESTS[name] = hasher.hexdigest()
    return DIGESTS[name]


def classify_compared(dumps):
    routed = {}
    for dump in dumps:
        top = routed.setdefault(os.path.realpath(need(dump.top_def)), set())
        routed.setdefault(os.path.realpath(need(dump.engine_def)), set())
        for item in dump.failing:
            for point in item.points:
                if point[3] and split_level(point[3])[0] is None:
                    top.add(point[3])

    # Each DEF once, with the top nets of every dump timed on it
    layouts = {name: read_def(name, nets) for name, nets in routed.items()}

    for dump in dumps:
        design = Design(layouts[os.path.realpath(dump.top_def)], layouts[os.path.realpath(dump.engine_def)], {}, {})
        for item in dump.failing:
            absent = set()
            for point in item.points:
                if point[3]:
                    side, local = Design.key(point[3])
                    if local not in design.layouts[side].connections:
                        absent.add((side, local))
            if absent:
                dump.foreign.append(item.endpoint)
                dump.absent |= absent
            dump.records.append((level_of(item), net_class(dump.mode, item, design), item.slack))
        if dump.foreign and not dump.stand_in:
            side, local = sorted(dump.absent, key=lambda key: (key[0] or "", key[1]))[0]
            fail(f"{dump.path}: {len(dump.foreign)} failing endpoints pass {len(dump.absent)} nets missing from "
                 f"{dump.top_def if side is None else dump.engine_def}, such as {local} on the path to "
                 f"{dump.foreign[0]}; give the DEFs it was timed on, or --stand-in-layout {dump.mode} {dump.label}")


def figures(slacks):
    if not slacks:
        return ["0", "0.0", "0.0"]
    return [f"{len(slacks):,}", ps(min(slacks)), ps(sum(slacks))]


def span_table(title, corner, groups, group_headers, first_header, rows):
    size = len(group_headers)
    headers = [first_header] + list(group_headers) * len(groups)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[i])] + [len(row[i]) for row in cells]) for i in range(len(headers))]
    widths[0] = max(widths[0], len(corner))
    for number, group in enumerate(groups):
        first = 1 + number * size
        room = sum(widths[first:first + size]) + 2 * (size - 1)
        widths[first + size - 1] += max(0, len(group) - room)
    spans = [sum(widths[1 + n * size:1 + (n + 1) * size]) + 2 * (size - 1) for n in range(len(groups))]
    rule = "  ".join("=" * width for width in widths)

    def row_text(values):
        parts = [f"{values[0]:<{widths[0]}}"] + [f"{v:>{w}}" for v, w in zip(values[1:], widths[1:])]
        return "  ".join(parts).rstrip()

    lines = [f".. table:: {title}", ""]
    body = [rule,
            "  ".join([f"{corner:<{widths[0]}}"] + [f"{g:<{s}}" for g, s in zip(groups, spans)]).rstrip(),
            "  ".join(["-" * widths[0]] + ["-" * s for s in spans]),
            row_text(headers), rule]
    body += [row_text(row) for row in cells] + [rule]
    lines += ["   " + line for line in body]
    return lines


def compare_notes(dump):
    notes = []
    name = f"The {dump.mode} dump of {dump.label}"
    if dump.empty:
        notes.append(f"{name} was given as an empty file, so no endpoint fails there.")
    elif not dump.failing:
        notes.append(f"{name} holds {dump.endpoints:,} endpoints and none of them fails.")
    if dump.stand_in:
        notes.append(f"{name} was classed on DEFs that stand in for the layouts it was timed on "
                     f"({dump.top_def} and {dump.engine_def}).")
        if dump.foreign:
            notes.append(f"Of its {len(dump.failing):,} failing endpoints, {len(dump.foreign):,} pass "
                         f"{len(dump.absent):,} nets missing from them. Such a net counts as having no M7 wire "
                         "and no sinks, so these endpoints may fall to a later class than on their own layout.")
    return notes


def action_compare(arguments):
    dumps = compared_dumps(arguments)
    for dump in dumps:
        read_compared(dump)
    classify_compared(dumps)

    out = [".. generated by scripts/coupling_diagnosis.py compare from the path dumps and the DEFs they were timed "
           "on, as listed here with their SHA-256; do not edit"]
    width = max(len(f"{d.mode}, {d.label}, engine DEF") for d in dumps)
    for dump in dumps:
        for kind, path in (("dump", dump.path), ("top DEF", dump.top_def), ("engine DEF", dump.engine_def)):
            out.append(f"   {f'{dump.mode}, {dump.label}, {kind}':<{width}}  {path}  {digest(path)}")
    out.append("")
    out.append("Endpoints failing setup at SS with every coupling capacitance doubled, classed by level and net "
               "class as in the diagnosis. Worst slack and TNS are in ps and summed from the dumps' slacks, "
               "which are rounded to 0.1 ps.")
    out.append("")
    for mode in MODES:
        chosen = [dump for dump in dumps if dump.mode == mode]
        rows = []
        for key, names in ((0, LEVELS), (1, CLASSES)):
            for name in names:
                row = [name]
                for dump in chosen:
                    row += figures([record[2] for record in dump.records if record[key] == name])
                rows.append(row)
        row = ["all"]
        for dump in chosen:
            row += figures([record[2] for record in dump.records])
        rows.append(row)
        out += span_table(f"Coupling bound in {mode} mode, failing endpoints by level and net class", "layout",
                          [dump.label for dump in chosen], ("count", "worst", "TNS"), "level or class", rows)
        out.append("")
        notes = [note for dump in chosen for note in compare_notes(dump)]
        if notes:
            out.append(" ".join(notes))
            out.append("")
    text = "\n".join(out).rstrip("\n") + "\n"
    if arguments.output:
        with open(arguments.output, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)
    return 0


def main(argv=None):
    arguments = parse_arguments(argv)
    try:
        actions = {"ends": action_ends, "pins": action_pins, "report": action_report, "compare": action_compare}
        return actions[arguments.action](arguments)
    except DiagnosisError as error:
        print(f"coupling_diagnosis: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
