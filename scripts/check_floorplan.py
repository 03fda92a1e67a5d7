#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets.

  check_floorplan.py --level kwle_engine|kwle_top --build DIR --platform ASAP7_DIR [--def FILE] [--engine-lef LEF]

Reads the level's DEF (DIR/4_place.def unless --def names another), the kit's LEFs and flow/settings.tcl.
Prints one line per check and PASS or FAIL; exits 1 on any failure, 2 when an input is missing or unreadable.
"""
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Utilization of the engine: 53% at RTL freeze. The outline is sized from the synthesized netlist with
# its scan flops, so the floorplan lands within half a point; timing-driven placement then resizes and
# buffers (+4 to 5% of cell area seen), which adds up to three points. Below 50% or above 57% the
# outline no longer follows the netlist.
UTILIZATION_LOW = 0.50
UTILIZATION_HIGH = 0.57


class InputError(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value.strip("{}").split()
            else:
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Masters: size, class and the edges on which their signal pins lie."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        name = None
        pin = None
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": [], "pin_layers": set(), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                    layer = None
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                    masters[name]["outputs"].add(pin)
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and use not in ("POWER", "GROUND"):
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    masters[name]["pins"].append(((x0 + x1) / 2, (y0 + y1) / 2))
                    masters[name]["pin_layers"].add(layer)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "routed_layers": set()}
    section = None
    with open(path) as handle:
        text = handle.read()
    # Section ends carry no semicolon
    text = re.sub(r"^\s*(END \w+)\s*$", r"\1 ;", text, flags=re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        head = statement.split(None, 2)
        if not head:
            continue
        if head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head[0]
            statement = statement.split("\n", 1)[1].strip() if "\n" in statement else ""
            if not statement:
                continue
        if statement.startswith("END "):
            section = None
            continue
        if not statement.startswith("- "):
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            name = statement.split()[1]
            special = "+ SPECIAL" in statement
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            design["pins"][name] = {"layers": layers, "special": special,
                                    "direction": direction.group(1) if direction else None,
                                    "x": int(place.group(2)) / scale if place else None,
                                    "y": int(place.group(3)) / scale if place else None}
        elif section == "NETS":
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
    if not design["components"]:
        raise InputError(f"{path}: no components")
    return design


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, masters):
    """The edge of the placed macro that holds its signal pins."""
    master = masters[component["master"]]
    width, height = master["size"]
    sides = set()
    for x, y in master["pins"]:
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        sides.add(min(distances, key=distances.get))
    if len(sides) != 1:
        return None
    side = sides.pop()
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    orient = component["orient"]
    if orient in ("FN", "S"):
        side = flip_x.get(side, side)
    if orient in ("FS", "S"):
        side = flip_y.get(side, side)
    return side


def engine_utilization(design, masters, settings):
    """Standard-cell area, taps included and fill left out, over the core less the macros."""
    x0, y0, x1, y1 = design["die"]
    margin = settings["core_margin"]
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "SPACER" not in master["class"] and not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    return cell_area / (core - macro_area), cell_area, core - macro_area


def pins_off_north(design):
    """Signal pin count, and the pins that are not on the north (spine) edge."""
    y1 = design["die"][3]
    signals = [name for name, pin in design["pins"].items() if not pin["special"]]
    return len(signals), sorted(name for name in signals if abs(design["pins"][name]["y"] - y1) >= 0.5)


def row_channels(design, masters, north, south):
    """Gaps between neighbouring engines of each row, west to east."""
    channels = {}
    for row, label in ((north, "north"), (south, "south")):
        boxes = sorted(box(design["components"][name], masters) for name in row)
        channels[label] = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    return channels


def misplaced_ports(design):
    """Stream and write ports off the south edge, APB and scan ports off the west edge."""
    x0, y0 = design["die"][:2]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if name.startswith(("s_axis_", "m_axi_")) and abs(pin["y"] - y0) > 0.5:
            wrong.append(name)
        if name.startswith(("apb_", "scan_")) and abs(pin["x"] - x0) > 0.5:
            wrong.append(name)
    return wrong


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def check_halos(report, design, masters, macros, halo):
    cells = [(name, component) for name, component in design["components"].items()
             if name not in macros and component["x"] is not None]
    bad_rows = 0
    for x0, y0, x1 in design["rows"]:
        for name in macros:
            mx0, my0, mx1, my1 = box(design["components"][name], masters)
            if x1 > mx0 - halo + 1e-6 and x0 < mx1 + halo - 1e-6 and y0 + 0.27 > my0 - halo + 1e-6 and \
                    y0 < my1 + halo - 1e-6:
                bad_rows += 1
    report.check(bad_rows == 0, f"halo: no row within {halo} um of a macro ({bad_rows} rows do)")
    inside = 0
    for name, component in cells:
        size = masters.get(component["master"], {}).get("size")
        if not size:
            continue
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + size[0], cy0 + size[1]
        for macro in macros:
            mx0, my0, mx1, my1 = box(design["components"][macro], masters)
            if cx1 > mx0 - halo + 1e-6 and cx0 < mx1 + halo - 1e-6 and cy1 > my0 - halo + 1e-6 and \
                    cy0 < my1 + halo - 1e-6:
                inside += 1
                break
    report.check(inside == 0, f"keep-out: no cell within {halo} um of a macro ({inside} cells are)")
    overlaps = 0
    names = sorted(macros)
    for index, first in enumerate(names):
        a = box(design["components"][first], masters)
        for second in names[index + 1:]:
            b = box(design["components"][second], masters)
            if a[2] > b[0] - 2 * halo + 1e-6 and a[0] < b[2] + 2 * halo - 1e-6 and \
                    a[3] > b[1] - 2 * halo + 1e-6 and a[1] < b[3] + 2 * halo - 1e-6:
                overlaps += 1
    report.check(overlaps == 0, f"macros keep {2 * halo} um apart ({overlaps} pairs closer)")
    x0, y0, x1, y1 = design["die"]
    outside = [name for name in macros if not (box(design["components"][name], masters)[0] >= x0 and
               box(design["components"][name], masters)[2] <= x1 and box(design["components"][name], masters)[1] >= y0
               and box(design["components"][name], masters)[3] <= y1)]
    report.check(not outside, f"macros inside the die ({len(outside)} outside)")


def facing_pairs(report, design, masters, names, channel, label):
    """Upright macros in pairs whose pin edges face one channel."""
    upright = [name for name in names if design["components"][name]["orient"] in ("N", "FN")]
    report.check(len(upright) == len(names), f"{label}: {len(upright)} of {len(names)} upright (N or FN)")
    unpaired = set(names)
    pairs = 0
    for name in names:
        if pin_side(design["components"][name], masters) != "east":
            continue
        left = box(design["components"][name], masters)
        for other in names:
            if other == name or pin_side(design["components"][other], masters) != "west":
                continue
            right = box(design["components"][other], masters)
            gap = right[0] - left[2]
            if abs(right[1] - left[1]) < 0.01 and channel - 0.1 <= gap <= channel + 1.0:
                pairs += 1
                unpaired.discard(name)
                unpaired.discard(other)
    report.check(not unpaired and pairs * 2 == len(names),
                 f"{label}: {pairs} facing pairs over channels of {channel} um (unpaired: {' '.join(sorted(unpaired)) or 'none'})")


def chain_plan(settings, level):
    """Scan chains of a level and the clock port of each, as placement stitches them: the engine's on clk;
    the top's after the engines' chains, all on clk but the last, on pclk."""
    engine = int(settings["engine_chains"])
    if level == "kwle_engine":
        return [(chain, "clk") for chain in range(engine)]
    first = 6 * engine
    count = int(settings["top_chains"])
    return [(chain, "clk") for chain in range(first, first + count - 1)] + [(first + count - 1, "pclk")]


def clock_roots(design, masters):
    """A function giving the input port that clocks a pin, through buffers, inverters and clock gates."""
    components = design["components"]
    nets_of_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            nets_of_pin[(instance, pin)] = net
    roots = {}

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return instance, pin
            elif pin in masters.get(components.get(instance, {}).get("master"), {}).get("outputs", ()):
                return instance, pin
        return None

    def root(instance, pin):
        net = nets_of_pin.get((instance, pin))
        path = []
        found = ""
        for _ in range(64):
            if net is None:
                break
            if net in roots:
                found = roots[net]
                break
            path.append(net)
            source = driver(net)
            if source is None:
                break
            if source[0] == "PIN":
                found = source[1]
                break
            net = nets_of_pin.get((source[0], "CLK"), nets_of_pin.get((source[0], "A")))
        for visited in path:
            roots[visited] = found
        return found

    return root


def scan_chains(report, design, masters, plan, balance, others=()):
    """Trace each chain from scan_in through SI and QN, across the buffers and inverters that repair added.

    The chains on clk, with the engines' chains (others) at the top, are balanced: (longest - shortest) /
    longest within the balance. A chain on pclk is left out of it, but must be no longer than the longest
    clk chain, which sets the shift time. No chain ends on a synchronizer's first stage."""
    components = design["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    nets_of_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            nets_of_pin[(instance, pin)] = net
    if not any(pin == "SI" for instance, pin in nets_of_pin):
        report.check(False, "scan: no SI pin is connected (chains not stitched)")
        return
    clock_of = clock_roots(design, masters)

    def repeater(instance):
        master = components.get(instance, {}).get("master", "")
        return master.startswith(("BUF", "INV", "HB"))

    def next_stop(net, port_out):
        """The flop whose SI this net reaches, or the output port; None where it forks or stops."""
        frontier = [net]
        found = []
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" and pin == port_out:
                    found.append(("PIN", port_out))
                elif pin == "SI" and instance in flops:
                    found.append(instance)
                elif repeater(instance) and pin == "A":
                    output = nets_of_pin.get((instance, "Y"))
                    if output:
                        frontier.append(output)
        return found

    balanced = [(None, length) for length in others]
    exempt = []
    seen = set()
    for chain, clock in plan:
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        net = nets_of_pin.get(("PIN", port_in))
        if net is None:
            report.check(False, f"scan chain {chain}: {port_in} drives no net")
            continue
        order = []
        ended = False
        for _ in range(len(flops) + 1):
            stops = next_stop(net, port_out)
            if stops == [("PIN", port_out)]:
                ended = True
                break
            if len(stops) != 1 or stops[0] in seen or stops[0] == ("PIN", port_out):
                break
            flop = stops[0]
            seen.add(flop)
            order.append(flop)
            net = nets_of_pin.get((flop, "QN"))
            if net is None:
                break
        report.check(ended, f"scan chain {chain}: {len(order)} flops, {'reaches' if ended else 'does not reach'} {port_out}")
        clocks = {clock_of(flop, "CLK") or "no clock port" for flop in order}
        report.check(clocks == {clock}, f"scan chain {chain}: flops on {' '.join(sorted(clocks)) or 'none'} "
                                        f"(planned {clock})")
        last = order[-1] if order else "none"
        report.check(bool(order) and "stage1" not in last,
                     f"scan chain {chain}: last flop before {port_out} not a synchronizer's first stage ({last})")
        (balanced if clock == "clk" else exempt).append((chain, len(order)))
    missing = len(flops - seen)
    report.check(missing == 0, f"scan: every scan flop in a chain ({missing} left out)")
    lengths = [length for _, length in balanced]
    if not lengths or max(lengths) == 0:
        report.check(False, "scan: no clk chain to balance")
        return
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.check(spread <= balance, f"scan: {len(lengths)} clk chains of {min(lengths)} to {max(lengths)} flops, spread "
                                    f"(longest - shortest) / longest {100 * spread:.1f}% (limit {100 * balance:.0f}%)")
    for chain, length in exempt:
        report.check(length <= max(lengths), f"scan chain {chain}: {length} flops on pclk, outside the balance, no "
                                             f"longer than the longest clk chain ({max(lengths)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["kwle_engine", "kwle_top"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--engine-lef")
    parser.add_argument("--engine-chains", help="the engine's chains.txt, balanced with the top's clk chains")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="the engine's utilization window in place of the default")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the engine's die, in um, that the layout must keep")
    parser.add_argument("--fill-only", action="store_true",
                        help="the engine's utilization and outline alone, on a floorplan before supplies and chains")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.settings)
        lefs = [os.path.join(arguments.platform, "lef", name) for name in
                ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef",
                 "fakeregfile_64x64.lef")]
        if arguments.level == "kwle_top":
            if not arguments.engine_lef:
                raise InputError("the top needs --engine-lef")
            lefs.append(arguments.engine_lef)
        masters = read_lef(lefs)
        design = read_def(arguments.def_file or os.path.join(arguments.build, "4_place.def"))
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise InputError(f"masters without LEF: {' '.join(unknown[:5])}")
        if arguments.level == "kwle_engine":
            window = tuple(arguments.utilization) if arguments.utilization else (UTILIZATION_LOW, UTILIZATION_HIGH)
            check_engine(report, design, masters, settings, window, arguments.outline, arguments.fill_only)
        else:
            if not arguments.engine_chains or not os.path.isfile(arguments.engine_chains):
                raise InputError("the top needs --engine-chains, the engine's chains.txt")
            engine_chains = []
            with open(arguments.engine_chains) as handle:
                for line in handle:
                    match = re.match(r"chain \d+ clock (\S+) flops (\d+)$", line.strip())
                    if not match:
                        raise InputError(f"{arguments.engine_chains}: unread line '{line.strip()}'")
                    if match.group(1) != "clk":
                        raise InputError(f"{arguments.engine_chains}: chain on {match.group(1)}, not clk")
                    engine_chains.append(int(match.group(2)))
            if len(engine_chains) != int(settings["engine_chains"]):
                raise InputError(f"{arguments.engine_chains}: {len(engine_chains)} chains")
            check_top(report, design, masters, settings, engine_chains * 6)
    except (InputError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL  input: {error}")
        print("FAIL")
        return 2
    print("PASS" if report.failures == 0 else f"FAIL ({report.failures} checks)")
    return 0 if report.failures == 0 else 1


def placed_all(report, design):
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not)")


def check_engine(report, design, masters, settings, window, outline, fill_only=False):
    if not fill_only:
        placed_all(report, design)
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    report.check(len(macros) == 15, f"engine macros: {len(macros)} of 15")
    x0, y0, x1, y1 = design["die"]
    utilization, cell_area, free_area = engine_utilization(design, masters, settings)
    low, high = window
    report.check(low <= utilization <= high,
                 f"utilization {100 * utilization:.1f}% of core less macros ({cell_area:.0f} / {free_area:.0f} um2;"
                 f" target {100 * settings['engine_utilization']:.0f}%, {100 * low:g} to {100 * high:g}%)")
    if outline:
        report.check(abs(x1 - x0 - outline[0]) < 0.001 and abs(y1 - y0 - outline[1]) < 0.001,
                     f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, kept at {outline[0]:.3f} x {outline[1]:.3f} um")
    else:
        report.check(True, f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um")
    if fill_only:
        return
    check_halos(report, design, masters, set(macros), settings["macro_halo"])
    rams = sorted(name for name, component in macros.items() if component["master"] == "fakeram_256x64")
    files = sorted(name for name, component in macros.items() if component["master"] != "fakeram_256x64")
    report.check(len(rams) == 8 and len(files) == 7, f"macros: {len(rams)} 256x64, {len(files)} register files")
    facing_pairs(report, design, masters, rams, settings["ram_channel"], "256x64")
    bucket = [name for name in rams if re.match(r"u_hash[./]u_bank_\d", name)]
    history = [name for name in rams if re.match(r"u_history[./]u_bank_\d", name)]
    report.check(len(bucket) == 4 and len(history) == 4, "256x64 found by name: 4 bucket banks, 4 history banks")
    if bucket and history:
        highest_bucket = max(box(macros[name], masters)[3] for name in bucket)
        lowest_history = min(box(macros[name], masters)[1] for name in history)
        report.check(highest_bucket < lowest_history,
                     "bucket pairs lie beyond the history pairs, away from the spine edge")
    spine_files = [name for name in files if re.match(r"u_stats[./]", name)]
    tops = [box(macros[name], masters)[3] for name in spine_files]
    report.check(len(spine_files) == 6 and min(tops) > y0 + (y1 - y0) / 2,
                 f"register files of stats in the spine half of the engine ({len(spine_files)} found)")
    signals, off = pins_off_north(design)
    report.check(signals > 0 and not off,
                 f"pins on the spine edge (north): {signals - len(off)} of {signals} ({' '.join(off[:5]) or 'all'})")
    layer_limit = LAYERS.index(settings["engine_top_layer"])
    pin_layers = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]}
    high = sorted(layer for layer in pin_layers | design["routed_layers"] if LAYERS.index(layer) > layer_limit)
    report.check(not high and settings["engine_top_layer"] == "M6",
                 f"signal layers up to {settings['engine_top_layer']} (pins on {' '.join(sorted(pin_layers))}; above: {' '.join(high) or 'none'})")
    supply = sorted(design["special_layers"])
    report.check(bool(supply) and all(LAYERS.index(layer) <= LAYERS.index(settings["engine_supply_layer"]) for layer in supply),
                 f"supply layers {' '.join(supply) or 'none'} (up to {settings['engine_supply_layer']})")
    power_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    report.check(power_pins == {settings["engine_supply_layer"]}, f"supply pins on {' '.join(sorted(power_pins)) or 'none'}")
    scan_chains(report, design, masters, chain_plan(settings, "kwle_engine"), settings["chain_balance"])


def check_top(report, design, masters, settings, engine_chains):
    placed_all(report, design)
    engines = sorted(name for name, component in design["components"].items() if component["master"] == "kwle_engine")
    rams = sorted(name for name, component in design["components"].items() if component["master"] == "fakeram_256x64")
    report.check(len(engines) == 6, f"engines: {len(engines)} of 6")
    report.check(len(rams) == 4, f"top 256x64 macros: {len(rams)} of 4")
    x0, y0, x1, y1 = design["die"]
    report.check(True, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um")
    middle = (y0 + y1) / 2
    north = [name for name in engines if box(design["components"][name], masters)[1] > middle]
    south = [name for name in engines if name not in north]
    report.check(all(design["components"][name]["orient"] == "FS" for name in north) and len(north) == 3,
                 f"north row mirrored (FS): {' '.join(design['components'][name]['orient'] for name in north)}")
    report.check(all(design["components"][name]["orient"] == "N" for name in south) and len(south) == 3,
                 f"south row upright (N): {' '.join(design['components'][name]['orient'] for name in south)}")
    for label, gaps in row_channels(design, masters, north, south).items():
        report.check(all(0 <= gap <= settings["top_channel"] + 1e-6 for gap in gaps),
                     f"{label} row channels {' '.join(f'{gap:.2f}' for gap in gaps)} um (at most {settings['top_channel']})")
    engine_sides = [pin_side(design["components"][name], masters) for name in engines]
    facing = all((side == "south") if name in north else (side == "north") for name, side in zip(engines, engine_sides))
    report.check(facing, f"engine pins face the spine: {' '.join(str(side) for side in engine_sides)}")
    spine = (max(box(design["components"][name], masters)[3] for name in south),
             min(box(design["components"][name], masters)[1] for name in north))
    report.check(spine[1] - spine[0] >= settings["top_spine"] - 1,
                 f"spine {spine[1] - spine[0]:.2f} um tall (planned {settings['top_spine']})")
    inside = all(spine[0] <= box(design["components"][name], masters)[1] and
                 box(design["components"][name], masters)[3] <= spine[1] for name in rams)
    report.check(inside, "top 256x64 macros in the spine")
    facing_pairs(report, design, masters, rams, settings["ram_channel"], "top 256x64")
    check_halos(report, design, masters, set(rams), settings["macro_halo"])
    wrong = misplaced_ports(design)
    report.check(not wrong, f"stream and write ports south, APB and scan west ({len(wrong)} wrong: {' '.join(wrong[:5])})")
    layer_limit = LAYERS.index(settings["top_top_layer"])
    pin_layers = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]}
    high = sorted(layer for layer in pin_layers | design["routed_layers"] if LAYERS.index(layer) > layer_limit)
    report.check(not high, f"signal layers up to {settings['top_top_layer']} (pins on {' '.join(sorted(pin_layers))})")
    engine_layers = masters["kwle_engine"]["pin_layers"]
    report.check(all(LAYERS.index(layer) <= LAYERS.index(settings["engine_top_layer"]) for layer in engine_layers),
                 f"engine view pins on {' '.join(sorted(engine_layers))}")
    scan_chains(report, design, masters, chain_plan(settings, "kwle_top"), settings["chain_balance"], engine_chains)


if __name__ == "__main__":
    sys.exit(main())
