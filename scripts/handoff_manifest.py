#!/usr/bin/env python3
"""Check the hand-off folder and write its MANIFEST.txt: each file, its SHA-256, what it is and the
extraction it rests on.

  handoff_manifest.py --out DIR --engine DIR --top DIR --kit-rules FILE --rules CORNER=FILE..
                      [--records NAME..]
"""
import argparse
import hashlib
import os
import re
import sys

LEVELS = ("kwle_engine", "kwle_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
ENGINE_FILES = ["kwle_engine.lef", "kwle_engine.gds"] + [f"kwle_engine_{corner}.lib" for corner in CORNERS]


class Refusal(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Refusal(f"{path} is missing or empty")
    return path


def read_lines(path):
    with open(need(path)) as handle:
        return handle.read().splitlines()


def netlist_ports(path, level):
    """Ports of the module as 'name direction', bits expanded."""
    with open(need(path)) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(level)}\s*\(", text, re.M)
    if not start:
        raise Refusal(f"{path}: no module {level}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            if high is None:
                ports.append(f"{name} {direction}")
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports.append(f"{name}[{bit}] {direction}")
    if not ports:
        raise Refusal(f"{path}: module {level} has no ports")
    return sorted(ports)


def check_pins(work, out, level):
    libraries = {}
    for corner in CORNERS:
        libraries[corner] = read_lines(os.path.join(work, level, "pins", f"{level}_{corner}.lib.pins"))
    abstract = read_lines(os.path.join(work, level, "pins", f"{level}.lef.pins"))
    for corner in CORNERS[1:]:
        if libraries[corner] != libraries["SS"]:
            raise Refusal(f"{level}: the {corner} timing model's pins differ from the SS model's")
    if set(abstract) != set(libraries["SS"]):
        extra = sorted(set(abstract) ^ set(libraries["SS"]))[:5]
        raise Refusal(f"{level}: abstract and timing model differ in pins, such as {extra}")
    signals = sorted(pin for pin in abstract if not pin.endswith((" power", " ground")))
    ports = netlist_ports(os.path.join(out, level, f"{level}.v"), level)
    if signals != ports:
        extra = sorted(set(signals) ^ set(ports))[:5]
        raise Refusal(f"{level}: abstract and netlist differ in ports, such as {extra}")
    supplies = len(abstract) - len(signals)
    return f"{len(signals)} signal pins and {supplies} supply pins alike in netlist, abstract and timing models"


def view_figures(work, level):
    figures = {}
    for corner in CORNERS:
        pattern = re.compile(rf"^view {corner}: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps inside the block$")
        found = [pattern.match(line) for line in read_lines(os.path.join(work, level, f"views_{corner}.log"))]
        found = [match for match in found if match]
        if len(found) != 1:
            raise Refusal(f"{level} views log of {corner}: {len(found)} slack lines")
        figures[corner] = found[0].groups()
    return figures


def check_records(top, records, hashes, engine):
    """The top's layout stages name the engine's views and GDS they were built with; they must be the hand-off's.
    Only files under the hand-off's engine folder count: the ECO's stamp of the top also names the frozen
    engine's views, which its timing of the frozen layout read, and the coupling repair's names the engine's
    view under the bound's model (views_bound), which is no hand-off view."""
    matched = set()
    folder = os.path.abspath(engine) + os.sep
    for name in records:
        path = os.path.join(top, name)
        for line in read_lines(path):
            parts = line.split(" ", 2)
            if len(parts) != 3 or parts[0] != "file":
                continue
            base = os.path.basename(parts[2])
            if base not in hashes or not os.path.abspath(parts[2]).startswith(folder):
                continue
            if os.path.relpath(os.path.abspath(parts[2]), folder) not in (f"views/{base}", f"final/{base}"):
                continue
            if parts[1] != hashes[base]:
                raise Refusal(f"{path}: the top was built with another {base} than the hand-off's")
            matched.add(base)
    if records and not matched:
        raise Refusal(f"{top}: {' '.join(records)} name none of the engine's views")
    return sorted(matched)


def open_corridors(work, out):
    """Corridors that the top's abstract leaves open on M7, as the rewrite logged them for this very file"""
    pattern = re.compile(r"^corridors open: (\d+) on M7 in \S+, sha256 ([0-9a-f]{64})$")
    found = [pattern.match(line) for line in read_lines(os.path.join(work, "kwle_top", "corridors.log"))]
    found = [match for match in found if match]
    if len(found) != 1:
        raise Refusal(f"kwle_top corridors log: {len(found)} lines of open corridors")
    abstract = os.path.join(out, "kwle_top", "kwle_top.lef")
    if found[0].group(2) != digest(need(abstract)):
        raise Refusal(f"{abstract} is not the abstract in which the corridors were opened")
    return int(found[0].group(1))


def check_text(path, patterns):
    with open(need(path), errors="replace") as handle:
        head = handle.read(1 << 16)
    for pattern in patterns:
        if not re.search(pattern, head, re.M):
            raise Refusal(f"{path}: no line matching {pattern!r} near the start")


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-rules", required=True)
    parser.add_argument("--rules", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--records", nargs="*", default=[])
    options = parser.parse_args(arguments)
    out = options.out
    work = os.path.join(out, "work")
    folders = {"kwle_engine": options.engine, "kwle_top": options.top}

    rules = {}
    for item in options.rules:
        corner, _, path = item.partition("=")
        rules[corner] = path
    if sorted(rules) != sorted(CORNERS):
        raise Refusal(f"rules given for {sorted(rules)}, expected {list(CORNERS)}")
    kit_hash = digest(need(options.kit_rules))
    rule_hashes = {corner: digest(need(path)) for corner, path in rules.items()}

    def rules_text(corner):
        name = "the kit's rules" if rule_hashes[corner] == kit_hash else "rules other than the kit's"
        return f"{name}, {os.path.abspath(rules[corner])} (sha256 {rule_hashes[corner][:16]})"

    entries = []

    def add(path, what, basis):
        entries.append((path, digest(need(os.path.join(out, path))), what, basis))

    sources = []
    pins = {}
    figures = {}
    for level, folder in folders.items():
        database = os.path.join(folder, "final", f"{level}.odb")
        sources.append(f"{level}: {os.path.abspath(database)} sha256 {digest(need(database))}")
        pins[level] = check_pins(work, out, level)
        figures[level] = view_figures(work, level)
        for corner in CORNERS:
            check_text(os.path.join(out, level, f"{level}_{corner}.spef"), [rf'^\*DESIGN "{level}"$', r"^\*C_UNIT"])
        for mode in MODES:
            check_text(os.path.join(out, "constraints", f"{level}_{mode}.sdc"),
                       [rf"^current_design {level}$", r"^create_clock "])

    engine_hashes = {name: digest(need(os.path.join(out, "kwle_engine", name))) for name in ENGINE_FILES}
    matched = check_records(options.top, options.records, engine_hashes, options.engine)
    corridors = open_corridors(work, out)

    for level, folder in folders.items():
        final = os.path.abspath(os.path.join(folder, "final"))
        gds_what = "layout (GDS), copied from " + os.path.join(final, f"{level}.gds")
        if level == "kwle_top":
            gds_what += "; the engines' layout is merged in, the SRAMs and register files stay black boxes"
        else:
            gds_what += "; the SRAMs and register files stay black boxes"
        add(f"{level}/{level}.gds", gds_what, "none")
        if level == "kwle_engine":
            lef_what = (f"abstract (LEF), copied from {os.path.abspath(os.path.join(folder, 'views'))}; made again "
                        f"here from {final}/{level}.odb and found the same byte for byte")
        else:
            lef_what = (f"abstract (LEF), written from {final}/{level}.odb (write_abstract_lef "
                        f"-bloat_occupied_layers); "
                        f"M7 then open in the {corridors} corridors, the M7 routing blockages of {final}/{level}.def "
                        f"(scripts/abstract_corridors.py)")
        add(f"{level}/{level}.lef", lef_what + f"; {pins[level]}", "none")
        for corner in CORNERS:
            setup, hold = figures[level][corner]
            what = f"timing model at {corner} (Liberty), setup {setup} ps and hold {hold} ps inside the block"
            if level == "kwle_engine":
                what += "; copied from the engine's views and made again here the same byte for byte"
            else:
                what += f"; the engines by kwle_engine_{corner}.lib"
            basis = f"extraction for timing of {final}/{level}.odb with {rules_text(corner)}"
            add(f"{level}/{level}_{corner}.lib", what, basis)
        add(f"{level}/{level}.v", f"netlist without fill, copied from {final}/{level}.v", "none")
        for corner in CORNERS:
            add(f"{level}/{level}_{corner}.spef", f"parasitics at {corner} with couplings (SPEF)",
                f"extraction of {final}/{level}.odb with {rules_text(corner)}")
    for level in LEVELS:
        for mode in MODES:
            add(f"constraints/{level}_{mode}.sdc",
                f"constraints of mode {mode} as the layout reads constraints/{level}.sdc behind the clock tree",
                "none: the port budgets count from a register's clock pin, chosen without parasitics")

    lines = [
        "# Hand-off of Kerman-WLE, written by make handoff (scripts/handoff_manifest.py)",
        "# databases:",
    ]
    lines += [f"#   {source}" for source in sources]
    if options.records:
        lines.append(f"# the top was built with this engine's {', '.join(matched)} ({', '.join(options.records)})")
    else:
        lines.append("# the top's build records were not compared with this engine's views")
    lines.append("# work/ holds the steps' stamps, logs and pin lists; it is not part of the hand-off")
    for path, sha, what, basis in entries:
        lines += ["", path, f"  sha256      {sha}", f"  what        {what}", f"  extraction  {basis}"]
    manifest = os.path.join(out, "MANIFEST.txt")
    with open(manifest + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(manifest + ".new", manifest)
    print(f"handoff: {len(entries)} files in {manifest}")
    for level in LEVELS:
        print(f"handoff: {level}: {pins[level]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Refusal as refusal:
        print(f"handoff: {refusal}", file=sys.stderr)
        sys.exit(1)
