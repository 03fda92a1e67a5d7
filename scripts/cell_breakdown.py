#!/usr/bin/env python3
"""Placed cells of one level by class and by unit, and its hold buffers by driver and by load, from its final DEF,
the cell LEFs and synthesis's netlist."""
import argparse
import collections
import csv
import os
import re
import sys
import textwrap

CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
MACRO_LEFS = ("fakeram_256x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")

# Classes in the order they are tried; the layout steps name the cells they add
CLASSES = (
    ("fill", "fillers and decaps (not counted)", "LEF class CORE SPACER: FILLER*, DECAP*"),
    ("tap", "taps", "LEF class WELLTAP or ENDCAP: PHY_EDGE_ROW*, TAP_TAPCELL_ROW*"),
    ("block", "hardened blocks and macros", "LEF class BLOCK"),
    ("synth", "synthesized logic", "instance name in synthesis's netlist"),
    ("spare", "spares", "spare_*"),
    ("clock", "clock tree", "clkbuf_*, clkmacro_*, other clk*"),
    ("port", "port buffers", "input<n>, output<n>"),
    ("hold", "hold buffers", "hold<n>"),
    ("drv", "slew, load and length repair", "load_slew<n>, max_length<n>, max_cap<n>, wire<n>"),
    ("setup", "setup repair buffers", "rebuffer<n>, split<n>"),
    ("rebuilt", "logic rebuilt by repair", "remap<n>"),
    ("tie", "tie cells added by layout", "LEF class TIELOW or TIEHIGH"),
    ("other", "other", "patterns listed below"),
)
ATTRIBUTED = ("synth", "clock", "port", "hold", "drv", "setup", "rebuilt", "tie", "other")
NAME_PATTERNS = (
    ("spare", re.compile(r"spare_")),
    ("clock", re.compile(r"clk")),
    ("port", re.compile(r"(input|output)\d+$")),
    ("hold", re.compile(r"hold\d+$")),
    ("drv", re.compile(r"(load_slew|max_length|max_cap|wire)\d+$")),
    ("setup", re.compile(r"(rebuffer|split)\d+$")),
    ("rebuilt", re.compile(r"remap\d+$")),
)
ANONYMOUS = re.compile(r"_\d+_$")
BUFFER_MASTER = re.compile(r"(BUF|HB)")
PASS_MASTER = re.compile(r"(BUF|HB\d|INV|CKINV)")
DRIVER_CLASSES = ("input port", "register", "engine output (registered)", "macro", "logic")
TO_ENGINES = "to engines"
TO_PORTS = "to ports"
NO_LOAD = "no load"


class InputError(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    return open(path)


def read_lef(path, masters):
    """Class, pin directions and clock pins of each MACRO of a LEF file."""
    macro = None
    pin = None
    with opened(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "pins": {}, "clocked": False}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and words[1] == "CLOCK" and pin is not None:
                macro["clocked"] = True
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif macro is masters.get(words[1]):
                    macro = None
    if not masters:
        raise InputError(f"{path}: no MACRO")


def read_netlist(path):
    """Instance names and masters of a flat Verilog netlist."""
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with opened(path) as handle:
        for line in handle:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise InputError(f"{path}: no instance")
    return instances


def def_statements(handle, path):
    """Yield (section, statement) for the COMPONENTS, PINS and NETS sections of a DEF; the nets' routing is
    dropped at its first '+' so that only their connections are kept."""
    section = None
    header = re.compile(r"(COMPONENTS|PINS|NETS) (\d+) ;$")
    counts = {}
    parts = []
    routing = False
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if section is None:
            match = header.match(text)
            if match:
                section = match.group(1)
                counts[section] = int(match.group(2))
            continue
        if not parts:
            if text == f"END {section}":
                yield section, None
                section = None
                continue
            if not text.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed {section} line '{text[:80]}'")
            routing = False
            first = number
        if section == "NETS":
            if not routing:
                cut = re.search(r"(^|\s)[+;]", text)
                parts.append(text[:cut.start()] if cut else text)
                routing = cut is not None
        else:
            parts.append(text)
        if text.endswith(";"):
            yield section, (" ".join(parts), first)
            parts = []
    if section is not None or parts:
        raise InputError(f"{path}: ends inside {section or 'a statement'}")
    for name in ("COMPONENTS", "NETS"):
        if name not in counts:
            raise InputError(f"{path}: no {name} section")
    yield "counts", counts


def unit_of(name, split, glue):
    if ANONYMOUS.match(name):
        return None
    parts = name.split(".")
    if len(parts) == 1:
        return glue
    if parts[0] in split and len(parts) > 2 and re.fullmatch(r"u_[a-z]+(_[a-z]+)*", parts[1]):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def pattern_of(name):
    return re.sub(r"\d+", "<n>", re.sub(r"\[[^\]]*\]", "[]", name))


class Layout:
    def __init__(self, arguments):
        self.masters = {}
        for name in CELL_LEFS + MACRO_LEFS:
            read_lef(os.path.join(arguments.platform, "lef", name), self.masters)
        for path in arguments.lef:
            read_lef(path, self.masters)
        self.netlist_path = arguments.netlist
        self.netlist = read_netlist(arguments.netlist)
        self.glue = arguments.glue
        self.split = set(arguments.split)
        self.path = arguments.def_file
        self.names = []
        self.cell_master = []
        self.cell_class = []
        self.index = {}
        self.fill = collections.Counter()
        self.ports = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        self.sinks = []
        self.drivers = []
        self.net_names = []
        self.read_def()

    def master(self, name, where):
        if name not in self.masters:
            raise InputError(f"{where}: master {name} has no LEF")
        return self.masters[name]

    def classify(self, name, master_name):
        master = self.master(master_name, f"{self.path}: {name}")
        kind = master["class"]
        if "SPACER" in kind or master_name.startswith(("FILLER", "DECAP")):
            return "fill"
        if "WELLTAP" in kind or "ENDCAP" in kind or name.startswith(("PHY_EDGE_ROW", "TAP_TAPCELL_ROW")):
            return "tap"
        if kind.startswith(("BLOCK", "RING", "PAD")):
            return "block"
        if name in self.netlist:
            return "synth"
        for key, pattern in NAME_PATTERNS:
            if pattern.match(name):
                return key
        if "TIELOW" in kind or "TIEHIGH" in kind:
            return "tie"
        return "other"

    def read_def(self):
        component = re.compile(r"- (\S+) (\S+)((?: \+ [^+;]+)*) ;$")
        attribute = re.compile(r"SOURCE \w+|(PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) [NSEWF]{1,2}|WEIGHT \d+|"
                               r"HALO .+|ROUTEHALO .+|REGION \S+|EEQMASTER \S+|PROPERTY .+|MASKSHIFT \d+")
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        parsed = collections.Counter()
        with opened(self.path) as handle:
            for section, item in def_statements(handle, self.path):
                if section == "counts":
                    counts = item
                    continue
                if item is None:
                    continue
                statement, number = item
                parsed[section] += 1
                where = f"{self.path}:{number}"
                if section == "COMPONENTS":
                    match = component.match(statement)
                    attributes = [attribute.fullmatch(part.strip()) for part in match.group(3).split(" + ")[1:]] \
                        if match else [None]
                    if not all(attributes):
                        raise InputError(f"{where}: unparsed COMPONENTS line '{statement[:80]}'")
                    if not any(item.group(1) for item in attributes):
                        raise InputError(f"{where}: component {match.group(1)} is not placed")
                    name = match.group(1).replace("\\", "")
                    kind = self.classify(name, match.group(2))
                    if kind == "fill":
                        self.fill[match.group(2)] += 1
                        continue
                    if name in self.index:
                        raise InputError(f"{where}: component {name} given twice")
                    self.index[name] = len(self.names)
                    self.names.append(name)
                    self.cell_master.append(match.group(2))
                    self.cell_class.append(kind)
                elif section == "PINS":
                    match = re.match(r"- (\S+) .*?\+ DIRECTION (\w+)", statement)
                    if not match:
                        raise InputError(f"{where}: unparsed PINS line '{statement[:80]}'")
                    self.ports[match.group(1).replace("\\", "")] = match.group(2)
                else:
                    self.read_net(statement, where, connection)
        for section in ("COMPONENTS", "NETS"):
            if parsed[section] != counts[section]:
                raise InputError(f"{self.path}: {section} gives {counts[section]} statements, {parsed[section]} read")
        self.components = counts["COMPONENTS"]

    def read_net(self, statement, where, connection):
        body = statement[2:].split(None, 1)
        text = body[1] if len(body) > 1 else ""
        if connection.sub("", text).strip():
            raise InputError(f"{where}: unparsed NETS line '{statement[:80]}'")
        net = len(self.sinks)
        loads = []
        drivers = []
        for instance, pin in connection.findall(text):
            instance = instance.replace("\\", "")
            pin = pin.replace("\\", "")
            if instance == "PIN":
                if pin not in self.ports:
                    raise InputError(f"{where}: port {pin} not in PINS")
                if self.ports[pin] == "INPUT":
                    drivers.append((-1, pin))
                else:
                    loads.append((-1, pin))
                continue
            if instance not in self.index:
                raise InputError(f"{where}: instance {instance} not in COMPONENTS")
            cell = self.index[instance]
            pins = self.masters[self.cell_master[cell]]["pins"]
            if pin not in pins:
                raise InputError(f"{where}: {self.cell_master[cell]} has no pin {pin} in its LEF")
            if pins[pin] == "OUTPUT":
                self.outputs[cell].append(net)
                drivers.append((cell, pin))
            else:
                loads.append((cell, pin))
                self.inputs[cell][pin] = net
        self.sinks.append(loads)
        self.drivers.append(drivers)
        self.net_names.append(body[0].replace("\\", "") if body else "")

    def is_endpoint(self, cell):
        return self.cell_class[cell] == "block" or self.masters[self.cell_master[cell]]["clocked"]

    def owner_unit(self, cell):
        if cell < 0:
            return TO_PORTS
        if self.cell_class[cell] == "block" and self.cell_master[cell] == "kwle_engine":
            return TO_ENGINES
        return unit_of(self.names[cell], self.split, self.glue) or "unnamed registers"

    def reach(self):
        """Endpoint pins that each cell drives through combinational cells: registers, clock gates, macro and
        block pins and ports, each as an index into self.endpoints."""
        self.endpoints = []
        endpoint_index = {}
        memo = {}
        self.loops = 0

        def loads(cell):
            for net in self.outputs.get(cell, ()):
                yield from self.sinks[net]

        for start in range(len(self.names)):
            if start in memo or self.is_endpoint(start):
                continue
            memo[start] = None
            stack = [(start, loads(start), set(), [])]
            while stack:
                cell, pending, found, children = stack[-1]
                descended = False
                for load in pending:
                    target = load[0]
                    if target < 0 or self.is_endpoint(target):
                        if load not in endpoint_index:
                            endpoint_index[load] = len(self.endpoints)
                            self.endpoints.append(load)
                        found.add(endpoint_index[load])
                    elif target not in memo:
                        memo[target] = None
                        children.append(target)
                        stack.append((target, loads(target), set(), []))
                        descended = True
                        break
                    elif memo[target] is None:
                        self.loops += 1
                    else:
                        children.append(target)
                if descended:
                    continue
                stack.pop()
                sets = [memo[child] for child in children if memo[child]]
                # A cell with a single fanout cone shares its set
                if not found and len({id(child) for child in sets}) == 1:
                    memo[cell] = sets[0]
                else:
                    memo[cell] = frozenset(found.union(*sets))
        self.reached = memo

    def units(self):
        """The unit of each attributed cell, and how many traced cells split their endpoints between units."""
        unit = {}
        self.traced = 0
        self.split_cones = 0
        self.minority = 0
        for cell, kind in enumerate(self.cell_class):
            if kind not in ATTRIBUTED:
                continue
            named = unit_of(self.names[cell], self.split, self.glue) if kind == "synth" else None
            if named is not None:
                unit[cell] = (named, "named")
                continue
            if self.is_endpoint(cell):
                unit[cell] = ("unnamed registers", "named")
                continue
            owners = {self.endpoints[index][0] for index in self.reached[cell]}
            votes = collections.Counter(self.owner_unit(owner) for owner in owners)
            self.traced += 1
            if not votes:
                unit[cell] = (NO_LOAD, "traced")
                continue
            best = max(sorted(votes), key=lambda name: votes[name])
            if len(votes) > 1:
                self.split_cones += 1
                if 2 * votes[best] <= sum(votes.values()):
                    self.minority += 1
            unit[cell] = (best, "traced")
        return unit

    def load_kind(self, cell, pin):
        if cell < 0:
            return "port"
        if self.cell_class[cell] == "block":
            return "engine input" if self.cell_master[cell] == "kwle_engine" else "macro input"
        if self.masters[self.cell_master[cell]]["clocked"]:
            return {"SI": "scan input SI", "D": "data input D", "SE": "scan enable SE",
                    "CLK": "clock"}.get(pin, "other register pin")
        return "logic gate input"

    def hold_loads(self):
        """What each hold buffer drives, past any further buffers, by cell."""
        drives = {}
        for cell, kind in enumerate(self.cell_class):
            if kind != "hold":
                continue
            seen = set()
            found = set()
            stack = [cell]
            while stack:
                current = stack.pop()
                for net in self.outputs.get(current, ()):
                    for target, pin in self.sinks[net]:
                        buffer = target >= 0 and BUFFER_MASTER.match(self.cell_master[target]) and \
                            not self.is_endpoint(target)
                        if buffer:
                            if target not in seen:
                                seen.add(target)
                                stack.append(target)
                        else:
                            found.add(self.load_kind(target, pin))
            drives[cell] = " + ".join(sorted(found)) if found else "nothing"
        return drives

    def signal_inputs(self, cell):
        return [pin for pin, direction in self.masters[self.cell_master[cell]]["pins"].items()
                if direction == "INPUT"]

    def passes(self, cell, synthesized=False):
        """A buffer or inverter that the layout added (or, with synthesized, any one-input buffer or inverter)."""
        if self.cell_class[cell] == "block" or self.is_endpoint(cell):
            return False
        if self.cell_class[cell] == "synth" and not synthesized:
            return False
        return bool(PASS_MASTER.match(self.cell_master[cell])) and len(self.signal_inputs(cell)) == 1

    def driver_class(self, cell):
        if cell < 0:
            return "input port"
        if self.cell_class[cell] == "block":
            master = self.cell_master[cell]
            if master == "kwle_engine":
                return "engine output (registered)"
            if master.startswith(("fakeram", "fakeregfile")):
                return "macro"
            raise InputError(f"{self.path}: {self.names[cell]} ({master}) is a block of no known kind")
        if self.masters[self.cell_master[cell]]["clocked"]:
            return "register"
        return "logic"

    def walk_back(self, start, cell, synthesized):
        """The first driver behind cell that the walk does not pass through; -1 for an input port."""
        name = self.names[start]
        walked = [cell]
        while True:
            pin = self.signal_inputs(cell)[0]
            net = self.inputs[cell].get(pin)
            if net is None:
                raise InputError(f"hold buffer {name}: input {pin} of {self.names[cell]} is unconnected")
            sources = self.drivers[net]
            if not sources:
                raise InputError(f"hold buffer {name}: net {self.net_names[net]} has no driver")
            if len(sources) > 1:
                raise InputError(f"hold buffer {name}: net {self.net_names[net]} has {len(sources)} drivers")
            source = sources[0][0]
            if source < 0 or not self.passes(source, synthesized):
                return source
            if source in walked:
                path = " -> ".join(self.names[item] for item in walked[walked.index(source):] + [source])
                raise InputError(f"hold buffer {name}: the walk back loops ({path})")
            walked.append(source)
            cell = source

    def hold_drivers(self):
        """The class of the first driver behind each hold buffer, by cell. Where that driver is one of
        synthesis's buffers or inverters, the walk also goes on through them, for self.behind_synthesized."""
        drivers = {}
        self.behind_synthesized = collections.Counter()
        for start, kind in enumerate(self.cell_class):
            if kind != "hold":
                continue
            if not self.passes(start):
                raise InputError(f"hold buffer {self.names[start]}: master {self.cell_master[start]} is not a "
                                 "one-input buffer")
            source = self.walk_back(start, start, False)
            drivers[start] = self.driver_class(source)
            if source >= 0 and self.passes(source, True):
                self.behind_synthesized[self.driver_class(self.walk_back(start, source, True))] += 1
        return drivers


def thousands(value):
    return f"{value:,}"


def report(layout, level):
    lines = []
    rows = []
    classes = collections.Counter(layout.cell_class)
    filled = sum(layout.fill.values())
    total = filled + sum(classes.values())
    if total != layout.components:
        raise InputError(f"{layout.path}: classes hold {total} cells, COMPONENTS gives {layout.components}")
    kept = classes["synth"]
    blocks = sum(1 for name in layout.netlist.values() if layout.master(name, "netlist")["class"].startswith("BLOCK"))
    synthesized = len(layout.netlist) - blocks
    placed = total - filled - classes["tap"] - classes["block"]

    lines.append(f"Cells of {level}")
    lines.append(f"layout: {layout.path} ({thousands(layout.components)} components)")
    lines.append(f"netlist: {layout.netlist_path} ({thousands(synthesized)} cells, {blocks} blocks and macros)")
    lines.append("")

    # Class table
    width = max(len(title) for _, title, _ in CLASSES) + 2
    lines.append(f"{'class':<{width}}{'cells':>9}  names")
    for key, title, names in CLASSES:
        count = filled if key == "fill" else classes[key]
        lines.append(f"{title:<{width}}{thousands(count):>9}  {names}")
        rows.append((level, "class", title, "cells", count))
    lines.append(f"{'components in the DEF':<{width}}{thousands(total):>9}")
    lines.append(f"{'placed (no filler, tap or block)':<{width}}{thousands(placed):>9}")
    rows.append((level, "class", "components in the DEF", "cells", total))
    rows.append((level, "class", "placed (no filler, tap or block)", "cells", placed))
    ties = sum(1 for cell, kind in enumerate(layout.cell_class)
               if kind == "synth" and "TIE" in layout.masters[layout.cell_master[cell]]["class"])
    lines.append("")
    lines.append(f"Synthesis's {thousands(synthesized)} cells: {thousands(kept)} in the layout (of them {ties} tie "
                 f"cells), {thousands(synthesized - kept)} removed or replaced by the layout steps.")
    rows.append((level, "netlist", "synthesized cells", "cells", synthesized))
    rows.append((level, "netlist", "kept in the layout", "cells", kept))
    others = collections.Counter(pattern_of(layout.names[cell]) for cell, kind in enumerate(layout.cell_class)
                                 if kind == "other")
    lines.append("Other: " + (", ".join(f"{pattern} {count}" for pattern, count in sorted(others.items()))
                              if others else "none") + ".")
    for pattern, count in sorted(others.items()):
        rows.append((level, "other", pattern, "cells", count))
    lines.append("Fillers and decaps: " + ", ".join(f"{name} {count}" for name, count in sorted(layout.fill.items())) + ".")
    lines.append("")

    # Unit table
    layout.reach()
    unit = layout.units()
    table = collections.defaultdict(collections.Counter)
    for cell, (name, how) in unit.items():
        kind = layout.cell_class[cell]
        table[name]["named" if kind == "synth" and how == "named" else "traced" if kind == "synth" else kind] += 1
    columns = [("named", "synth named"), ("traced", "synth traced")] + \
        [(key, short) for key, short in (("clock", "clock"), ("port", "ports"), ("hold", "hold"), ("drv", "slew/len"),
                                         ("setup", "setup"), ("rebuilt", "rebuilt"), ("tie", "tie"),
                                         ("other", "other"))]
    order = sorted(name for name in table if name not in (TO_ENGINES, TO_PORTS, NO_LOAD, layout.glue))
    order += [name for name in (layout.glue, TO_ENGINES, TO_PORTS, NO_LOAD) if name in table]
    lines += textwrap.wrap("Cells by unit. A synthesized cell named after its unit (register, clock gate, "
                           "synchronizer) belongs to it. Every other cell, anonymous synthesized logic and the cells "
                           "the layout added, is traced forward through combinational cells to the first register, "
                           "clock gate, macro or block pin or port; the unit that holds most of those endpoints "
                           "(counted once each) takes the cell. Cones that end only at engine pins or ports read "
                           "'to engines' or 'to ports'.", 110)
    name_width = max(len(name) for name in order + ["unit", "total"]) + 2
    widths = [max(len(short), 7) + 2 for _, short in columns]
    lines.append(f"{'unit':<{name_width}}" + "".join(f"{short:>{w}}" for (_, short), w in zip(columns, widths)) +
                 f"{'total':>9}")
    sums = collections.Counter()
    for name in order:
        counts = table[name]
        sums.update(counts)
        lines.append(f"{name:<{name_width}}" + "".join(f"{thousands(counts[key]):>{w}}"
                                                       for (key, _), w in zip(columns, widths)) +
                     f"{thousands(sum(counts.values())):>9}")
        for key, short in columns:
            rows.append((level, "unit", name, short, counts[key]))
    lines.append(f"{'total':<{name_width}}" + "".join(f"{thousands(sums[key]):>{w}}"
                                                      for (key, _), w in zip(columns, widths)) +
                 f"{thousands(sum(sums.values())):>9}")
    attributed = sum(classes[key] for key in ATTRIBUTED)
    if sum(sums.values()) != attributed:
        raise InputError(f"unit table holds {sum(sums.values())} cells, the classes {attributed}")
    lines += textwrap.wrap(f"Traced cells: {thousands(layout.traced)}; {thousands(layout.split_cones)} reach more "
                           f"than one unit, {thousands(layout.minority)} of them with no unit over half; "
                           f"combinational loops met: {layout.loops}. Not by unit: taps, spares, blocks and macros, "
                           f"fillers.", 110)
    lines.append("")

    # Hold buffers by driver and by load
    drives = layout.hold_loads()
    drivers = layout.hold_drivers()
    kinds = collections.Counter(drives.values())
    cross = collections.defaultdict(collections.Counter)
    for cell, kind in drives.items():
        cross[kind][drivers[cell]] += 1
    lines += textwrap.wrap("Hold buffers by the driver their path starts from (columns) and by what they drive, past "
                           "further buffers (rows). The walk back from each hold buffer passes through every buffer "
                           "and inverter that is not in synthesis's netlist (hold, port, setup, slew and length "
                           "repair, clock tree) and stops at the first other driver: an input port, a register or "
                           "latch (a cell with a clock pin), an engine's output pin (registered inside the engine), "
                           "a macro's output pin, or logic (any other cell, synthesis's buffers included).", 110)
    kind_width = max([len(kind) for kind in kinds] + [len("what they drive")]) + 2
    widths = [len(title) + 2 for title in DRIVER_CLASSES]
    lines.append(f"{'what they drive':<{kind_width}}" +
                 "".join(f"{title:>{width}}" for title, width in zip(DRIVER_CLASSES, widths)) + f"{'total':>9}")
    for kind, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
        cells = "".join(f"{thousands(cross[kind][title]):>{width}}" for title, width in zip(DRIVER_CLASSES, widths))
        lines.append(f"{kind:<{kind_width}}{cells}{thousands(count):>9}")
        rows.append((level, "hold", kind, "cells", count))
        for title in DRIVER_CLASSES:
            rows.append((level, "hold by driver", kind, title, cross[kind][title]))
    by_driver = collections.Counter(drivers.values())
    lines.append(f"{'total':<{kind_width}}" +
                 "".join(f"{thousands(by_driver[title]):>{width}}" for title, width in zip(DRIVER_CLASSES, widths)) +
                 f"{thousands(sum(kinds.values())):>9}")
    for title in DRIVER_CLASSES:
        rows.append((level, "hold driver", title, "cells", by_driver[title]))
    behind = layout.behind_synthesized
    lines += textwrap.wrap(f"Of the {thousands(by_driver['logic'])} logic drivers, {thousands(sum(behind.values()))} "
                           "are buffers or inverters of synthesis's netlist; walking on through those, the first "
                           "other driver is " + ", ".join(f"{title} {thousands(behind[title])}"
                                                          for title in DRIVER_CLASSES) + ".", 110)
    for title in DRIVER_CLASSES:
        rows.append((level, "hold behind synthesized buffers", title, "cells", behind[title]))
    engines = any(layout.cell_master[cell] == "kwle_engine" for cell, kind in enumerate(layout.cell_class)
                  if kind == "block")
    into_engines = [cell for cell, kind in drives.items() if "engine input" in kind]
    if engines:
        split = collections.Counter(drivers[cell] for cell in into_engines)
        lines.append("Hold buffers into engine input pins (alone or with other loads): "
                     f"{thousands(len(into_engines))}; by driver " +
                     ", ".join(f"{title} {thousands(split[title])}" for title in DRIVER_CLASSES) + ".")
        rows.append((level, "hold", "into engine input pins", "cells", len(into_engines)))
    lines.append("")

    # Hold buffers by unit
    lines.append("Hold buffers by unit (as traced above) and by driver")
    by_unit = collections.defaultdict(collections.Counter)
    for cell in drivers:
        by_unit[unit[cell][0]][drivers[cell]] += 1
    entering = collections.Counter(unit[cell][0] for cell in into_engines)
    hold_order = [name for name in order if name in by_unit]
    extra = [("into engines", entering)] if engines else []
    heading = "".join(f"{title:>{width}}" for title, width in zip(DRIVER_CLASSES, widths))
    lines.append(f"{'unit':<{name_width}}{heading}{'total':>9}" + "".join(f"{title:>14}" for title, _ in extra))
    for name in hold_order:
        counts = by_unit[name]
        lines.append(f"{name:<{name_width}}" +
                     "".join(f"{thousands(counts[title]):>{width}}" for title, width in zip(DRIVER_CLASSES, widths)) +
                     f"{thousands(sum(counts.values())):>9}" +
                     "".join(f"{thousands(column[name]):>14}" for _, column in extra))
        for title in DRIVER_CLASSES:
            rows.append((level, "hold by unit", name, title, counts[title]))
        for title, column in extra:
            rows.append((level, "hold by unit", name, title, column[name]))
    lines.append(f"{'total':<{name_width}}" +
                 "".join(f"{thousands(by_driver[title]):>{width}}" for title, width in zip(DRIVER_CLASSES, widths)) +
                 f"{thousands(len(drivers)):>9}" + "".join(f"{thousands(len(into_engines)):>14}" for _ in extra))
    if len(drivers) != classes["hold"]:
        raise InputError(f"hold tables hold {len(drivers)} buffers, the class {classes['hold']}")
    return lines, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="synthesis's netlist of the level")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as the engine's view")
    parser.add_argument("--split", action="append", default=[], help="a unit shown by its sub-units")
    parser.add_argument("--glue", default="own registers", help="the unit of the level's own registers")
    parser.add_argument("--level", help="name in the heading (default: the DEF's file name)")
    parser.add_argument("-o", "--output", help="text report (default: stdout)")
    parser.add_argument("--csv", help="the same figures as CSV")
    arguments = parser.parse_args()
    level = arguments.level or os.path.splitext(os.path.basename(arguments.def_file))[0]
    try:
        layout = Layout(arguments)
        lines, rows = report(layout, level)
    except InputError as error:
        print(f"cell_breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("level", "table", "row", "column", "value"))
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
