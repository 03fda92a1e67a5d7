#!/usr/bin/env python3
"""Cells that the kit update bans, and the cell mix of a netlist.

  kit_cells.py banned -o LIST LIBERTY..          derive the banned cells from their Liberty
  kit_cells.py report --banned LIST --lib LIBERTY.. -o REPORT NETLIST
"""
import argparse
import gzip
import itertools
import re
import sys


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    """Yield (name, area, kind, {output pin: function}) for each cell of a Liberty file."""
    text = liberty_text(path)
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
    if not starts:
        raise ValueError(f"{path}: no cell found")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
        if re.search(r"^\s*clock_gating_integrated_cell\s*:", body, re.M):
            kind = "clock_gate"
        elif re.search(r"^\s*latch\s*\(", body, re.M):
            kind = "latch"
        elif re.search(r"^\s*ff\s*\(", body, re.M):
            kind = "flop"
        else:
            kind = "logic"
        functions = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", body, re.M | re.S):
            block = pin.group(2)
            if re.search(r"direction\s*:\s*\"?output", block):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", block)
                if function:
                    functions[pin.group(1)] = function.group(1)
        yield match.group(1), float(area.group(1)) if area else 0.0, kind, functions


def evaluator(function):
    """A Python function of a dict of inputs for a Liberty expression of !, *, &, +, |, ^ and spaces."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\d", function)
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    python = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!]|\d", token)
        if operand_start and previous is not None and (re.match(r"\w", previous) or previous in ")'"):
            python.append(" and ")
        if token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token == "!":
            python.append(" not ")
        elif token == "'":
            raise ValueError(f"postfix complement in '{function}' is not read")
        elif token in "01":
            python.append(token == "1" and " True " or " False ")
        elif token in "()":
            python.append(token)
        else:
            python.append(f"v['{token}']")
        previous = token
    code = compile("".join(python), function, "eval")
    return names, lambda values: bool(eval(code, {}, {"v": values}))


def minimal_true_sets(names, function, inverted_inputs):
    """Smallest input sets that make a unate function true; None where it is not monotone."""
    table = {}
    for bits in itertools.product((False, True), repeat=len(names)):
        values = {name: (not bit if inverted_inputs else bit) for name, bit in zip(names, bits)}
        table[bits] = function(values)
    for bits, value in table.items():
        for position, bit in enumerate(bits):
            if not bit and value:
                raised = list(bits)
                raised[position] = True
                if not table[tuple(raised)]:
                    return None
    sets = []
    for bits, value in sorted(table.items(), key=lambda item: sum(item[0])):
        members = {name for name, bit in zip(names, bits) if bit}
        if value and not any(found <= members for found in sets):
            sets.append(members)
    return sets


def group_sizes(cell, function):
    """Input counts of the AND groups of an AOI cell, or of the OR groups of an OAI cell."""
    names, evaluate = evaluator(function)
    if cell.startswith("AOI"):
        sets = minimal_true_sets(names, lambda values: not evaluate(values), False)
    else:
        sets = minimal_true_sets(names, evaluate, True)
    if sets is None:
        raise ValueError(f"{cell}: '{function}' is not unate")
    return sorted(len(members) for members in sets)


def threshold_flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


def banned(arguments):
    found = {}
    for path in arguments.liberty:
        for cell, area, kind, functions in liberty_cells(path):
            flavour = threshold_flavour(cell)
            if flavour == "SLVT" and kind in ("flop", "latch", "clock_gate"):
                found[cell] = f"SLVT {kind.replace('_', ' ')}"
            if re.match(r"(AOI|OAI)\d", cell):
                if len(functions) != 1:
                    raise ValueError(f"{cell}: expected one output, found {sorted(functions)}")
                sizes = group_sizes(cell, next(iter(functions.values())))
                group = "AND" if cell.startswith("AOI") else "OR"
                if max(sizes) >= 3:
                    found[cell] = f"{group} group of {max(sizes)} inputs"
    if not found:
        raise ValueError("no banned cell found: wrong libraries?")
    with open(arguments.output, "w") as handle:
        handle.write("# generated by scripts/kit_cells.py banned; cells the kit update bans\n")
        for cell in sorted(found):
            handle.write(f"{cell} {found[cell]}\n")
    print(f"{len(found)} banned cells written to {arguments.output}")


def read_list(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition(" ")
                cells[name] = reason
    return cells


def netlist_instances(path, top):
    """Master of each instance in the netlist's top module (the netlist is flat)."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path}: module {top} not found")
    masters = []
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "logic", "module", "supply0", "supply1"}
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            masters.append(match.group(1))
    return masters


def report(arguments):
    areas = {}
    for path in arguments.lib:
        for cell, area, kind, functions in liberty_cells(path):
            areas.setdefault(cell, area)
    bans = read_list(arguments.banned)
    masters = netlist_instances(arguments.netlist, arguments.top)
    unknown = sorted({master for master in masters if master not in areas and master not in arguments.block})
    if unknown:
        raise ValueError(f"cells without Liberty: {' '.join(unknown[:10])}")
    standard = [master for master in masters if master not in arguments.block and not master.startswith("fake")]
    macros = [master for master in masters if master not in standard]
    flavours = {}
    for master in standard:
        flavours[threshold_flavour(master)] = flavours.get(threshold_flavour(master), 0) + 1
    bad = sorted(master for master in standard if master in bans)
    cell_area = sum(areas[master] for master in standard)
    macro_area = sum(areas.get(master, 0.0) for master in macros)
    slvt_share = 100.0 * flavours.get("SLVT", 0) / max(len(standard), 1)
    lines = [
        f"netlist {arguments.netlist}",
        f"cells {len(standard)}",
        f"cell_area_um2 {cell_area:.1f}",
        f"macros {len(macros)}",
        f"macro_area_um2 {macro_area:.1f}",
    ]
    lines += [f"cells_{flavour} {flavours.get(flavour, 0)}" for flavour in ("LVT", "RVT", "SLVT", "SRAM")]
    lines.append(f"slvt_share_pct {slvt_share:.1f} (limit {arguments.slvt_limit:.0f})")
    lines.append(f"banned_cells {len(bad)}")
    for master in sorted(set(bad)):
        lines.append(f"  {master} {bad.count(master)} ({bans[master]})")
    sequential_other = sorted({master for master in standard if re.match(r"(DFF|SDF|DHL|DLL|ICG)", master)
                               and threshold_flavour(master) != "LVT"})
    lines.append(f"non_lvt_sequential {' '.join(sequential_other) or 'none'}")
    verdict = "PASS" if not bad and slvt_share <= arguments.slvt_limit and not sequential_other else "FAIL"
    lines.append(f"verdict {verdict}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    derive = commands.add_parser("banned")
    derive.add_argument("-o", "--output", required=True)
    derive.add_argument("liberty", nargs="+")
    mix = commands.add_parser("report")
    mix.add_argument("--banned", required=True)
    mix.add_argument("--lib", nargs="+", required=True)
    mix.add_argument("--top", required=True)
    mix.add_argument("--block", nargs="*", default=[], help="hardened blocks that have no Liberty here")
    mix.add_argument("--slvt-limit", type=float, default=28.0)
    mix.add_argument("-o", "--output", required=True)
    mix.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        if arguments.command == "banned":
            banned(arguments)
            return 0
        return report(arguments)
    except (OSError, ValueError) as error:
        print(f"kit_cells: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
