#!/usr/bin/env python3
"""Functional patch of a routed netlist from a netlist synthesized from changed RTL.

Registers, ports and macro pins are the compare points, and their names match in the two
netlists. Both netlists are simulated on the same random and biased inputs (every port but
scan_en, which is held at 0, every register output and every macro output), and each compare
point whose function differs in the new netlist is changed. Its cone from the new netlist is
copied into the routed one, except where a net of the routed netlist already has the same
value on every vector, which the copy then reads. A register that only the new netlist has is
added as a scan flop, clocked and shifted like the register of the routed netlist nearest to
it by name, and goes into that register's chain just ahead of it. Cells of the routed netlist
that then drive nothing are taken out.

The patch is a list of edits for the layout script (flow/mends.tcl), one a line:

    net NAME                      a new net
    cell NAME MASTER              a new instance
    connect INSTANCE PIN NET
    disconnect INSTANCE PIN
    remove INSTANCE
    chain INDEX                   the scan chain that gains a register

Names are the database's (brackets inside escaped names carry a backslash). The simulation
is no proof: the equivalence checks of sign-off judge the result.
"""

import argparse
import collections
import gzip
import hashlib
import random
import re
import subprocess
import sys

WIDTH = 1 << 15
SCAN_ENABLE = "scan_en"
# A net of the routed netlist with more loads is not read by a copied cone: the repair does not buffer the
# start's nets, so that new loads on a wide net (a reset's tree, say) would slow all of it
MAX_REUSE_LOADS = 12
# A net of the routed netlist that the copied cones read more often than this gets a buffer of its own for
# those new loads, so that the start's net keeps its load and the repair can buffer the new one
MAX_NEW_LOADS = 8
FAN_BUFFER = "BUFx4_ASAP7_75t_R"
# Scan outputs that stitching drives, which the RTL ties low
INSERTED_OUTPUTS = r"scan_out\["
PREFIX = "mends"


def fail(message):
    print(f"logic_eco: {message}", file=sys.stderr)
    sys.exit(1)


# Verilog netlists: ports, instances, connections by bit

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def db_name(escaped, text):
    """Database name of an identifier: brackets inside an escaped name carry a backslash."""
    if escaped:
        return text.replace("[", "\\[").replace("]", "\\]")
    return text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.ports = []
        self.cells = {}
        self.order = []
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, sized, number, punct = match.groups()
            if escaped is not None:
                tokens.append(("id", db_name(True, escaped)))
            elif word is not None:
                tokens.append(("id", word))
            elif sized is not None:
                tokens.append(("const", sized))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("p", punct))
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{self.path}: expected {value or kind} at token {self.position}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def parse(self):
        while self.peek()[1] != "module":
            if self.peek()[0] == "eof":
                fail(f"{self.path}: no module")
            self.position += 1
        self.take("id", "module")
        self.module = self.take("id")
        while self.take()[0:1] != ";":
            pass
        while True:
            kind, value = self.peek()
            if kind == "eof":
                fail(f"{self.path}: no endmodule")
            if value == "endmodule":
                break
            if value in ("input", "output", "wire", "inout"):
                self.declaration()
            elif value == "assign":
                fail(f"{self.path}: assign statements are not read")
            elif kind == "id":
                self.instance()
            else:
                fail(f"{self.path}: unexpected {value!r}")

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("p", "[")
            high = int(self.take("num"))
            self.take("p", ":")
            low = int(self.take("num"))
            self.take("p", "]")
            width = (high, low)
        while True:
            name = self.take("id")
            if width:
                self.buses[name] = width
            if kind in ("input", "output", "inout"):
                self.ports.append((kind, width, name))
                bits = self.bits_of(name, width)
                (self.inputs if kind == "input" else self.outputs).extend(bits)
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("p", ";")
            return

    @staticmethod
    def bits_of(name, width):
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Bits of a connection, most significant first; None for an open bit."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("p", "}")
                return bits
        if kind == "const":
            self.take()
            size, _, digits = value.partition("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"const:{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        if kind == "id":
            name = self.take()
            if self.peek()[1] == "[":
                self.take()
                index = self.take("num")
                self.take("p", "]")
                return [f"{name}[{index}]"]
            if name in self.buses:
                return self.bits_of(name, self.buses[name])
            return [name]
        fail(f"{self.path}: unreadable connection at {value!r}")

    def instance(self):
        master = self.take("id")
        name = self.take("id")
        self.take("p", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("p", ".")
            pin = self.take("id")
            self.take("p", "(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take("p", ")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take("p", ")")
        self.take("p", ";")
        if name in self.cells:
            fail(f"{self.path}: instance {name} twice")
        self.cells[name] = (master, pins)
        self.order.append(name)


def verilog_name(name, buses):
    """Verilog reference of a database name: a bus bit as it is, anything else plain or escaped."""
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", name)
    if match and match.group(1) in buses:
        return name
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def write_netlist(netlist, cells, order, path):
    """The netlist with its cells replaced, every net declared as a wire."""
    names = [name for _, _, name in netlist.ports]
    nets = set()
    for name in order:
        for bits in cells[name][1].values():
            nets.update(bit for bit in bits if bit is not None and not bit.startswith("const:"))
    port_bits = set(netlist.inputs) | set(netlist.outputs)
    lines = [f"module {netlist.module}({', '.join(names)});"]
    for kind, width, name in netlist.ports:
        lines.append(f"  {kind} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    for name, width in sorted(netlist.buses.items()):
        if name not in names:
            lines.append(f"  wire [{width[0]}:{width[1]}] {name};")
    for net in sorted(nets - port_bits):
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", net)
        if match and match.group(1) in netlist.buses:
            continue
        lines.append(f"  wire {verilog_name(net, netlist.buses)};")
    for name in order:
        master, pins = cells[name]
        parts = []
        for pin, bits in pins.items():
            refs = ["1'b" + bit[-1] if bit and bit.startswith("const:") else ("" if bit is None else
                    verilog_name(bit, netlist.buses)) for bit in bits]
            if len(refs) == 1:
                parts.append(f".{pin}({refs[0]})")
            elif all(refs):
                parts.append(f".{pin}({{{', '.join(refs)}}})")
            else:
                fail(f"{name}: bus pin {pin} with an open bit cannot be written")
        lines.append(f"  {master} {verilog_name(name, {})} ({', '.join(parts)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def apply_edits(netlist, directions, edits):
    """Cells of the netlist after the edits, and their order."""
    cells = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
             for name, (master, pins) in netlist.cells.items()}
    order = list(netlist.order)
    for edit in edits:
        words = edit.split(" ")
        if words[0] == "cell":
            cells[words[1]] = (words[2], {})
            order.append(words[1])
        elif words[0] in ("connect", "disconnect"):
            inst, pin = words[1], words[2]
            net = words[3] if words[0] == "connect" else None
            pins = cells[inst][1]
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if pin in pins or not match or match.group(1) not in pins:
                pins[pin] = [net]
            else:
                bits = pins[match.group(1)]
                bits[len(bits) - 1 - int(match.group(2))] = net
        elif words[0] == "remove":
            del cells[words[1]]
            order.remove(words[1])
    return cells, order


# Cell library: pin directions from LEF, functions from Liberty

def read_lef_pins(paths):
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def groups(text, keyword):
    """(name, body) of each 'keyword (name) { ... }' group at any depth."""
    pattern = re.compile(keyword + r"\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    """Combinational functions of each cell's outputs; sequential cells and macros are left out."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in groups(text, r"\bcell"):
            if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) or "clock_gating_integrated_cell" in body:
                continue
            outputs = {}
            for pin, pin_body in groups(body, r"\bpin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin] = function.group(1)
            if outputs:
                functions[cell] = {pin: compile_function(text_, cell) for pin, text_ in outputs.items()}
    return functions


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()])")


def compile_function(text, cell):
    """Python expression over v[PIN] and the mask M for a Liberty function."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"{cell}: unreadable function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        if position < len(text) and text[position] == " " and position + 1 < len(text):
            pass
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"(M ^ {operand()})"
        elif token == "(":
            result = expression_or()
            if take() != ")":
                fail(f"{cell}: unbalanced {text!r}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            fail(f"{cell}: unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def expression_and():
        result = operand()
        while peek() is not None and (peek() in ("&", "*", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {operand()})"
        return result

    def expression_xor():
        result = expression_and()
        while peek() == "^":
            take()
            result = f"({result} ^ {expression_and()})"
        return result

    def expression_or():
        result = expression_xor()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {expression_xor()})"
        return result

    code = expression_or()
    if peek() is not None:
        fail(f"{cell}: trailing {peek()!r} in {text!r}")
    return compile(code, f"<{cell}>", "eval")


# Simulation

def random_word(name, segments):
    """Value of a source on every vector: uniform in the first segment, biased in the others."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    size = WIDTH // segments
    value = generator.getrandbits(size)
    for segment in range(1, segments):
        kind = generator.choice((1, 2, 3, 4, 8, -2, -3, -4, -8))
        word = generator.getrandbits(size)
        for _ in range(abs(kind) - 1):
            word = (word & generator.getrandbits(size)) if kind > 0 else (word | generator.getrandbits(size))
        value |= word << (segment * size)
    return value


class Design:
    """A netlist with its cells classed, nets' drivers and loads, and values on every vector."""

    def __init__(self, netlist, functions, directions):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        self.comb = []
        self.boxes = []
        for name in netlist.order:
            master, pins = netlist.cells[name]
            pin_dirs = directions.get(master)
            if pin_dirs is None:
                fail(f"{netlist.path}: no LEF for {master}")
            if not any(direction in ("input", "output") for direction in pin_dirs.values()):
                continue
            if master in functions:
                self.comb.append(name)
            else:
                self.boxes.append(name)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    pin_bit = self.pin_bit(master, pin, len(bits), position)
                    direction = pin_dirs.get(pin_bit)
                    if direction is None:
                        fail(f"{netlist.path}: {master} has no pin {pin_bit}")
                    if bit is None:
                        continue
                    self.pin_net[(name, pin_bit)] = bit
                    if direction == "output":
                        if bit in self.drivers:
                            fail(f"{netlist.path}: net {bit} has two drivers")
                        self.drivers[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))
        for port in netlist.inputs:
            self.drivers.setdefault(port, ("port", port))
        for port in netlist.outputs:
            self.loads[port].append(("port", port))

    def pin_bit(self, master, pin, width, position):
        pins = self.directions[master]
        if width == 1 and pin in pins:
            return pin
        name = f"{pin}[{width - 1 - position}]"
        if name not in pins:
            fail(f"{self.netlist.path}: {master} has no pin {name}")
        return name

    def simulate(self, sources, scan_enable=0):
        """Values of every net; sources maps a source's key to its value."""
        mask = (1 << WIDTH) - 1
        value = {}
        for port in self.netlist.inputs:
            value[port] = scan_enable if port == SCAN_ENABLE else sources(("port", port))
        value["const:0"] = 0
        value["const:1"] = mask
        for (inst, pin_bit), net in self.pin_net.items():
            if inst in self.box_set and self.directions[self.netlist.cells[inst][0]][pin_bit] == "output":
                value[net] = sources(("pin", inst, pin_bit))
        pending = {}
        for name in self.comb:
            master, pins = self.netlist.cells[name]
            inputs = [self.pin_net[(name, pin)] for pin in self.directions[master]
                      if self.directions[master][pin] != "output" and (name, pin) in self.pin_net]
            pending[name] = inputs
        order = self.topological(pending)
        for name in order:
            master = self.netlist.cells[name][0]
            pins = {pin: value.get(self.pin_net[(name, pin)], 0) for pin, direction in self.directions[master].items()
                    if direction != "output" and (name, pin) in self.pin_net}
            for pin, code in self.functions[master].items():
                net = self.pin_net.get((name, pin))
                if net is not None:
                    try:
                        value[net] = eval(code, {"v": pins, "M": mask})
                    except KeyError as missing:
                        fail(f"{self.netlist.path}: {name} ({master}) has input {missing} open")
        return value

    @property
    def box_set(self):
        if not hasattr(self, "_box_set"):
            self._box_set = set(self.boxes)
        return self._box_set

    def topological(self, pending):
        driven_by = {}
        for name in self.comb:
            master = self.netlist.cells[name][0]
            for pin in self.functions[master]:
                net = self.pin_net.get((name, pin))
                if net is not None:
                    driven_by[net] = name
        indegree = {}
        users = collections.defaultdict(list)
        for name, inputs in pending.items():
            count = 0
            for net in inputs:
                source = driven_by.get(net)
                if source is not None:
                    users[source].append(name)
                    count += 1
            indegree[name] = count
        ready = collections.deque(name for name, count in indegree.items() if count == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users[name]:
                indegree[user] -= 1
                if indegree[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            fail(f"{self.netlist.path}: combinational loop among {len(pending) - len(order)} cells")
        return order


def compare_points(design):
    """Input pins of registers and macros, and output ports, each with the net it reads."""
    points = {}
    for name in design.boxes:
        master = design.netlist.cells[name][0]
        for pin, direction in design.directions[master].items():
            if direction != "output" and (name, pin) in design.pin_net:
                points[("pin", name, pin)] = design.pin_net[(name, pin)]
    for port in design.netlist.outputs:
        if not re.match(INSERTED_OUTPUTS, port):
            points[("port", port)] = port
    return points


def read_points(path, points):
    """Compare points that a check listed, one a line: 'pin INSTANCE PIN' or 'port NAME'."""
    found = []
    with open(path) as handle:
        for line in handle:
            key = tuple(line.split())
            if not key:
                continue
            if key not in points:
                fail(f"{path}: no compare point {' '.join(key)}")
            if key not in found:
                found.append(key)
    return found


def read_witnesses(path):
    """Source values of each difference that a check returned: 'port NAME=V', 'pin INSTANCE PIN=V' words
    separated by tabs, one difference a line."""
    found = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            witness = {}
            for item in line.rstrip("\n").split("\t"):
                key, _, value = item.rpartition("=")
                if value not in ("0", "1") or not key:
                    fail(f"{path}: unreadable '{item}'")
                witness[tuple(key.split(" "))] = int(value)
            found.append(witness)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_L", help="scan flop for a new register")
    parser.add_argument("--segments", type=int, default=8, help="vector segments, the first uniform")
    parser.add_argument("-o", "--output", required=True, help="patch")
    parser.add_argument("--removed", required=True, help="list of the instances taken out")
    parser.add_argument("--report", required=True)
    parser.add_argument("--force", help="compare points to change whatever the simulation says, one a line "
                        "('pin INSTANCE PIN' or 'port NAME'); 'copy' before one copies its whole cone")
    parser.add_argument("--netlist-out", help="the routed netlist with the edits, for an equivalence check")
    parser.add_argument("--check", help="equivalence check of @GOLDEN@ and @CANDIDATE@ in @FOLDER@: exit 0 equal, "
                        "1 differ with the points in FOLDER/points.txt")
    parser.add_argument("--check-dir", help="folder of the check's rounds")
    parser.add_argument("--rounds", type=int, default=6, help="patches and checks at most")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    functions = read_liberty(args.liberty)
    start = Design(Netlist(args.start), functions, directions)
    new = Design(Netlist(args.new), functions, directions)

    # Sources: ports, register and macro outputs, by name; the same value in both netlists. Each witness of a
    # difference that a check returned sets its sources on a vector of its own, the last ones.
    cache = {}
    witnesses = []

    def sources(key):
        if key not in cache:
            word = random_word("/".join(key), args.segments)
            for position, witness in enumerate(witnesses):
                if key in witness:
                    bit = 1 << (WIDTH - 1 - position)
                    word = (word | bit) if witness[key] else (word & ~bit)
            cache[key] = word
        return cache[key]

    start_points = compare_points(start)
    new_points = compare_points(new)
    added_registers = sorted(name for name in new.boxes if name not in start.netlist.cells)
    lost = sorted(name for name in new.boxes if name in start.netlist.cells
                  and not same_kind(start.netlist.cells[name][0], new.netlist.cells[name][0]))
    if lost:
        fail(f"registers or macros of another kind in the new netlist: {', '.join(lost[:5])}")
    missing = sorted(name for name in start.boxes if name not in new.netlist.cells and not is_spare(name)
                     and start.netlist.cells[name][0] not in ("TAPCELL_ASAP7_75t_R",))
    if missing:
        fail(f"registers or macros of the routed netlist that the new one lacks: {', '.join(missing[:5])}"
             f" ({len(missing)})")

    def simulate_both():
        """Values of both netlists, the points whose values differ, and the routed netlist's nets by value."""
        cache.clear()
        start_value = start.simulate(sources)
        new_value = new.simulate(sources)
        differ = []
        for key, net in sorted(new_points.items()):
            if key[0] == "pin" and key[1] in added_registers:
                continue
            if key not in start_points:
                if key[0] == "pin" and key[2] in ("SE", "SI"):
                    continue
                fail(f"compare point {key} of the new netlist is not connected in the routed one")
            if start_value[start_points[key]] != new_value[net]:
                differ.append(key)

        # Values set on few vectors are not trusted to match, nor nets that the shift enable reaches, which
        # the simulation holds at 0
        shifted = start.simulate(sources, scan_enable=(1 << WIDTH) - 1)
        margin = WIDTH // 64
        by_value = {}
        for net, word in start_value.items():
            if net.startswith("const:") or net not in start.drivers or shifted.get(net) != word:
                continue
            if len(start.loads.get(net, [])) > MAX_REUSE_LOADS:
                continue
            ones = bin(word).count("1")
            if ones < margin or ones > WIDTH - margin:
                continue
            by_value.setdefault(word, net)
        return new_value, by_value, differ

    new_value, by_value, changed = simulate_both()
    simulated = list(changed)

    # Points that an equivalence check found changed, and those whose patched cone it still found wrong
    copied = set()
    if args.force:
        with open(args.force) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                whole = words[0] == "copy"
                key = tuple(words[1:] if whole else words)
                if key not in new_points:
                    fail(f"{args.force}: no compare point {' '.join(key)}")
                if whole:
                    copied.add(key)
                if key not in changed and not (key[0] == "pin" and key[1] in added_registers):
                    changed.append(key)

    def port_buffer(port):
        for inst, pin in start.loads.get(port, []):
            if inst == "port":
                continue
            master = start.netlist.cells[inst][0]
            inputs = [p for p, d in directions[master].items() if d == "input"]
            outputs = list(functions.get(master, {}))
            if len(inputs) == 1 and len(outputs) == 1 and \
                    eval(functions[master][outputs[0]], {"v": {inputs[0]: 5}, "M": 7}) == 5:
                buffered = start.pin_net.get((inst, outputs[0]))
                if buffered is not None:
                    return buffered
        fail(f"input port {port} has no buffer in the routed netlist")

    def build(changed, copied):
        """Edits for the changed compare points, and what they add and take out."""
        start.pin_net = dict(pin_net_saved)
        edits = []
        made_reuse = {}
        new_cells = {}
        reused = 0
        counter = [0]
        load_count = collections.Counter({net: len(loads) for net, loads in start.loads.items()})

        def fresh(kind):
            counter[0] += 1
            return f"{PREFIX}_{kind}_{counter[0]}"

        def connect(inst, pin, net, master):
            edits.append(f"connect {inst} {pin} {net}")
            if directions[master][pin] != "output":
                load_count[net] += 1

        def disconnect(inst, pin, net):
            edits.append(f"disconnect {inst} {pin}")
            load_count[net] -= 1

        new_register_nets = {}
        for name in added_registers:
            master, _ = new.netlist.cells[name]
            for pin, direction in directions[master].items():
                if direction == "output" and (name, pin) in new.pin_net:
                    net = fresh("net")
                    new_register_nets[new.pin_net[(name, pin)]] = net
                    edits.append(f"net {net}")

        made_whole = {}

        def need(net, reuse=True):
            """Net of the routed netlist that carries the new netlist's net; without reuse, the cone is copied
            back to registers and ports."""
            nonlocal reused
            made = made_reuse if reuse else made_whole
            if net in made:
                return made[net]
            if net.startswith("const:"):
                fail(f"constant {net} in a changed cone")
            driver = new.drivers.get(net)
            if driver is None:
                fail(f"net {net} of the new netlist has no driver")
            if driver[0] == "port":
                # The port's own buffer in the routed netlist, which the port's electrical check asks for
                made[net] = port_buffer(net)
                return made[net]
            inst, pin = driver
            if inst in new.box_set:
                if net in new_register_nets:
                    made[net] = new_register_nets[net]
                    return made[net]
                start_net = start.pin_net.get((inst, pin))
                if start_net is None:
                    start_net = fresh("net")
                    edits.append(f"net {start_net}")
                    connect(inst, pin, start_net, start.netlist.cells[inst][0])
                    start.pin_net[(inst, pin)] = start_net
                made[net] = start_net
                return start_net
            match = by_value.get(new_value[net]) if reuse else None
            if match is not None:
                reused += 1
                made[net] = match
                return match
            master, _ = new.netlist.cells[inst]
            copy = fresh("cell")
            outputs = {}
            for out_pin in functions[master]:
                if (inst, out_pin) in new.pin_net:
                    out_net = fresh("net")
                    outputs[out_pin] = out_net
                    made[new.pin_net[(inst, out_pin)]] = out_net
                    edits.append(f"net {out_net}")
            sources_of = []
            for in_pin, direction in directions[master].items():
                if direction != "output" and (inst, in_pin) in new.pin_net:
                    source = new.pin_net[(inst, in_pin)]
                    if source.startswith("const:"):
                        fail(f"{inst}: constant input {in_pin}")
                    sources_of.append((in_pin, need(source, reuse)))
            edits.append(f"cell {copy} {master}")
            new_cells[copy] = master
            for in_pin, source in sources_of:
                connect(copy, in_pin, source, master)
            for out_pin, out_net in outputs.items():
                connect(copy, out_pin, out_net, master)
            return made[net]

        # Changed compare points read their new cones
        rewired = []
        for key in changed:
            target = need(new_points[key], key not in copied)
            if key[0] == "port":
                # The port's buffer reads the new cone
                driver = start.drivers.get(key[1])
                master = start.netlist.cells[driver[0]][0] if driver and driver[0] != "port" else None
                inputs = [pin for pin, d in directions.get(master, {}).items() if d == "input"]
                if master not in functions or len(inputs) != 1 or \
                        eval(functions[master][driver[1]], {"v": {inputs[0]: 5}, "M": 7}) != 5:
                    fail(f"output port {key[1]} changes and has no buffer of its own to patch")
                inst, pin = driver[0], inputs[0]
            else:
                _, inst, pin = key
            rewired.append((inst, pin, start.pin_net[(inst, pin)], target))

        # New registers: scan flops beside the register of the routed netlist nearest by name and clock, each
        # just ahead of it in its chain
        chain_of = chain_index(start)
        added_chains = []
        for name in added_registers:
            master, _ = new.netlist.cells[name]
            clock = new.pin_net.get((name, "CLK"))
            if clock is None or not re.match(r"DFFHQNx\d_ASAP7_75t_[LRS]+$", master):
                fail(f"new register {name} ({master}): only plain flops are added")
            sibling = nearest_register(start, name, clock_root(new, clock))
            pins = {pin: start.pin_net.get((sibling, pin)) for pin in ("CLK", "SE", "SI")}
            if None in pins.values():
                fail(f"register {sibling} has no clock, shift enable or scan input")
            if chain_of.get(sibling) is None:
                fail(f"register {sibling} is on no chain from a scan input")
            output = new_register_nets[new.pin_net[(name, "QN")]]
            edits.append(f"cell {name} {args.scan_master}")
            new_cells[name] = args.scan_master
            connect(name, "CLK", pins["CLK"], args.scan_master)
            connect(name, "SE", pins["SE"], args.scan_master)
            disconnect(sibling, "SI", pins["SI"])
            connect(name, "SI", pins["SI"], args.scan_master)
            connect(sibling, "SI", output, start.netlist.cells[sibling][0])
            connect(name, "QN", output, args.scan_master)
            connect(name, "D", need(new.pin_net[(name, "D")], ("pin", name, "D") not in copied), args.scan_master)
            added_chains.append((name, sibling, chain_of[sibling]))
        for inst, pin, old, target in rewired:
            disconnect(inst, pin, old)
            connect(inst, pin, target, start.netlist.cells[inst][0])

        # Cells of the routed netlist that now drive nothing
        removed = []
        gone = set()
        queue = collections.deque(old for _, _, old, _ in rewired)
        while queue:
            net = queue.popleft()
            if load_count[net] > 0:
                continue
            driver = start.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst = driver[0]
            if inst in gone or inst in start.box_set or is_spare(inst):
                continue
            master = start.netlist.cells[inst][0]
            outputs = [start.pin_net.get((inst, pin)) for pin in functions[master]]
            if any(load_count[out] > 0 for out in outputs if out is not None):
                continue
            gone.add(inst)
            removed.append(inst)
            for pin, direction in directions[master].items():
                if direction != "output" and (inst, pin) in start.pin_net:
                    source = start.pin_net[(inst, pin)]
                    load_count[source] -= 1
                    queue.append(source)
        for inst in removed:
            edits.append(f"remove {inst}")

        # New loads on a start net beyond a few go behind a buffer of their own
        new_loads = collections.defaultdict(list)
        for index, edit in enumerate(edits):
            words = edit.split(" ")
            if words[0] != "connect" or words[1] not in new_cells or words[3].startswith(PREFIX) \
                    or words[2] in ("CLK", "SE", "SI"):
                continue
            if directions[new_cells[words[1]]][words[2]] == "output":
                continue
            new_loads[words[3]].append(index)
        buffers = []
        for net, indices in sorted(new_loads.items()):
            if len(indices) <= MAX_NEW_LOADS:
                continue
            cell = fresh("fan_cell")
            fan_net = fresh("fan_net")
            buffers += [f"net {fan_net}", f"cell {cell} {FAN_BUFFER}", f"connect {cell} A {net}",
                        f"connect {cell} Y {fan_net}"]
            new_cells[cell] = FAN_BUFFER
            for index in indices:
                words = edits[index].split(" ")
                edits[index] = " ".join(words[:3] + [fan_net])
        edits[:0] = buffers
        for _, _, chain in added_chains:
            edits.append(f"chain {chain}")
        return edits, removed, new_cells, added_chains, reused

    pin_net_saved = dict(start.pin_net)
    forced = [key for key in changed if key not in simulated]
    seen = collections.Counter()
    rounds = []
    for round_number in range(1, args.rounds + 1):
        edits, removed, new_cells, added_chains, reused = build(changed, copied)
        if not args.check:
            break
        cells, order = apply_edits(start.netlist, directions, [edit for edit in edits if not edit.startswith("chain ")])
        write_netlist(start.netlist, cells, order, args.netlist_out)
        folder = f"{args.check_dir}/round_{round_number}"
        command = args.check.replace("@GOLDEN@", args.new).replace("@CANDIDATE@", args.netlist_out) \
            .replace("@FOLDER@", folder)
        status = subprocess.call(command, shell=True)
        if status == 0:
            rounds.append(f"round {round_number}: {len(changed)} points changed, proved equal")
            break
        if status != 1:
            fail(f"equivalence check of round {round_number} gave no answer (exit {status}); see {folder}")
        found = read_points(f"{folder}/points.txt", new_points)
        if not found:
            fail(f"equivalence check of round {round_number} found a difference but listed no point")
        # The witnesses join the simulation, which then finds the points and tells the nets apart that
        # matched by chance; a point that differs again after that has its whole cone copied
        witnesses.extend(read_witnesses(f"{folder}/witnesses.txt"))
        new_value, by_value, differ = simulate_both()
        more = list(dict.fromkeys(key for key in differ + found if key not in changed and
                                  not (key[0] == "pin" and key[1] in added_registers)))
        again = [key for key in found if key in changed or (key[0] == "pin" and key[1] in added_registers)]
        whole = [key for key in again if seen[key] >= 1]
        for key in found:
            seen[key] += 1
        rounds.append(f"round {round_number}: {len(changed)} points changed, {len(found)} found different, "
                      f"{len(witnesses)} witnesses, {len(more)} more points, {len(whole)} copied whole")
        for key in whole:
            if key in copied:
                fail(f"compare point {' '.join(key)} still differs with its whole cone copied")
            copied.add(key)
        changed.extend(key for key in more if key not in changed)
        forced.extend(key for key in more if key not in simulated)
    else:
        if args.check:
            fail(f"not proved equal after {args.rounds} rounds")


    with open(args.output, "w") as handle:
        handle.write(f"# written by scripts/logic_eco.py from {args.start} and {args.new}\n")
        handle.write("\n".join(edits) + "\n")
    with open(args.removed, "w") as handle:
        handle.write("\n".join(sorted(removed)) + ("\n" if removed else ""))

    lines = [
        f"routed netlist   {args.start}: {len(start.comb)} logic cells, {len(start.boxes)} registers and macros",
        f"new netlist      {args.new}: {len(new.comb)} logic cells, {len(new.boxes)} registers and macros",
        f"vectors          {WIDTH} ({args.segments} segments, the first uniform)",
        f"compare points   {len(new_points)}, {len(changed)} changed ({len(simulated)} by simulation, "
        f"{len(forced)} more by the equivalence check, {len(copied)} of them with the whole cone copied)",
        f"new registers    {len(added_registers)}",
        f"cells added      {len(new_cells)} ({len(new_cells) - len(added_registers)} logic, "
        f"{len(added_registers)} registers), {reused} nets of the routed netlist read",
        f"cells removed    {len(removed)}",
    ]
    lines.extend(rounds)
    lines.append("changed compare points:")
    for key in changed:
        lines.append("  " + " ".join(key[1:]))
    lines.append("new registers (beside, chain):")
    for name, sibling, chain in added_chains:
        lines.append(f"  {name}  {sibling}  {chain}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7 + len(rounds)]))
    if not changed and not added_registers:
        fail("the new netlist changes no compare point")


def same_kind(first, second):
    """Flops of either scan kind are alike; other cells must be the same master."""
    flop = re.compile(r"^(SDFH|DFFHQN)x\d_ASAP7_75t_[LRS]+$")
    if flop.match(first) and flop.match(second):
        return True
    return first == second


def is_spare(name):
    return name.startswith("spare_")


def clock_root(design, net):
    """Port or register output at the root of a clock net, through buffers and inverters."""
    seen = set()
    while True:
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in design.box_set or net in seen:
            return driver
        seen.add(net)
        inst = driver[0]
        master = design.netlist.cells[inst][0]
        inputs = [design.pin_net[(inst, pin)] for pin, d in design.directions[master].items()
                  if d != "output" and (inst, pin) in design.pin_net]
        if len(inputs) != 1:
            return driver
        net = inputs[0]


def nearest_register(design, name, root):
    """Scan flop of the same clock root whose name shares the longest start with the new register's."""
    best = None
    best_length = -1
    for inst in design.boxes:
        if not inst.startswith(name.split(".")[0] + "."):
            continue
        if (inst, "SI") not in design.pin_net or (inst, "CLK") not in design.pin_net:
            continue
        if clock_root(design, design.pin_net[(inst, "CLK")]) != root:
            continue
        length = len(common_start(inst, name))
        if length > best_length or (length == best_length and inst < best):
            best, best_length = inst, length
    if best is None:
        fail(f"no scan flop on the clock of {name}")
    return best


def common_start(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def chain_index(design):
    """Scan chain of each flop, from the scan input port it is shifted from."""
    chain = {}
    for port in design.netlist.inputs:
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            continue
        index = int(match.group(1))
        frontier = [port]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design.loads.get(net, []):
                if inst == "port":
                    continue
                if pin == "SI":
                    chain[inst] = index
                    out = design.pin_net.get((inst, "QN"))
                    if out is not None:
                        frontier.append(out)
                elif inst not in design.box_set:
                    master = design.netlist.cells[inst][0]
                    inputs = [p for p, d in design.directions[master].items() if d == "input"]
                    if len(inputs) == 1:
                        for out_pin in design.functions[master]:
                            out = design.pin_net.get((inst, out_pin))
                            if out is not None:
                                frontier.append(out)
    return chain


if __name__ == "__main__":
    main()
