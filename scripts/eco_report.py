#!/usr/bin/env python3
"""Tables of the kit update's change report, in reStructuredText, from the update's report and layer RC,
the ECO's summaries and checks, the four sign-off reports and the flat timing logs.

  eco_report.py [--build build] [--engine-signoff DIR ...] [--flat-before DIR] [--flat-after DIR] --out RST
"""
import argparse
import json
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("kwle_engine", "kwle_top")
CONFIGS = ("kwle_engine", "kwle_top", "kwle_engine_eco", "kwle_top_eco")
CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
FLAVOURS = ("LVT", "RVT", "SLVT")


class ReportError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise ReportError(f"{path} is empty")
    return lines


def unparsed(path, number, line):
    return ReportError(f"{path}:{number}: unparsed line '{line}'")


# Kit update report

def read_kit_report(path):
    patterns = [
        ("libraries", re.compile(r"^libraries (\d+)$")),
        ("cells_read", re.compile(r"^cells_read (\d+)$")),
        ("banned", re.compile(r"^banned (\d+)$")),
        ("reason", re.compile(r"^  ([^:]+): (\d+) \(((?:\w+ \d+ ?)+)\)$")),
        ("plain", re.compile(r"^allowed, AND-OR and OR-AND without inversion, with a group of 3 or more: (\d+)$")),
        ("inverting", re.compile(r"^allowed, inverting gates of more than two levels with a term of 3 or more: (\d+)$")),
        ("inverting_cell", re.compile(r"^  (\w+) (inverting, .+)$")),
        ("layer_rc", re.compile(r"^layer_rc setRC\.tcl: (\d+) layers scaled, (\d+) upper layers and (\d+) vias kept$")),
        ("rules", re.compile(r"^rules rcx_patterns\.rules: (\d+) capacitance entries scaled by (\S+)$")),
        ("rules_layer", re.compile(r"^  (\w+): (\d+) entries, sum (\S+) -> (\S+) \(x([\d.]+)\)$")),
        ("kept", re.compile(r"^  kept: (.+)$")),
    ]
    # Lines that may follow each kind of line
    follows = {
        None: {"libraries"}, "libraries": {"cells_read"}, "cells_read": {"banned"}, "banned": {"reason"},
        "reason": {"reason", "plain"}, "plain": {"inverting"}, "inverting": {"inverting_cell", "layer_rc"},
        "inverting_cell": {"inverting_cell", "layer_rc"}, "layer_rc": {"rules"}, "rules": {"rules_layer"},
        "rules_layer": {"rules_layer", "kept"}, "kept": set(),
    }
    report = {"reasons": [], "inverting_cells": [], "rules_layers": []}
    previous = None
    for number, line in enumerate(read_lines(path), 1):
        for kind, pattern in patterns:
            if kind not in follows[previous]:
                continue
            match = pattern.match(line)
            if match:
                break
        else:
            raise unparsed(path, number, line)
        previous = kind
        values = match.groups()
        if kind in ("libraries", "cells_read", "banned", "plain", "inverting"):
            report[kind] = int(values[0])
        elif kind == "reason":
            words = values[2].split()
            split = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
            unknown = sorted(set(split) - set(FLAVOURS))
            if unknown or sum(split.values()) != int(values[1]):
                raise ReportError(f"{path}:{number}: flavours {values[2]} do not make up {values[1]}")
            report["reasons"].append((values[0], int(values[1]), split))
        elif kind == "inverting_cell":
            report["inverting_cells"].append(values)
        elif kind == "layer_rc":
            report["layer_rc"] = tuple(int(value) for value in values)
        elif kind == "rules":
            report["rules"] = (int(values[0]), float(values[1]))
        elif kind == "rules_layer":
            report["rules_layers"].append((values[0], int(values[1]), float(values[2]), float(values[3]), values[4]))
        elif kind == "kept":
            report["kept"] = values[0]
    if previous != "kept":
        raise ReportError(f"{path}: ends before the extraction rules' kept layers")
    if sum(row[1] for row in report["reasons"]) != report["banned"]:
        raise ReportError(f"{path}: the reasons do not add up to {report['banned']} banned cells")
    if len(report["inverting_cells"]) != report["inverting"]:
        raise ReportError(f"{path}: {len(report['inverting_cells'])} inverting cells listed, {report['inverting']} counted")
    if sum(row[1] for row in report["rules_layers"]) != report["rules"][0]:
        raise ReportError(f"{path}: the layers' entries do not add up to {report['rules'][0]}")
    return report


# Layer RC

RC_LAYER = re.compile(r"^set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
RC_VIA = re.compile(r"^set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)$")
RC_WIRE = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")


def read_set_rc(path):
    """Capacitance of each layer and of the signal and clock wire estimates."""
    capacitance = {}
    for number, raw in enumerate(read_lines(path), 1):
        line = raw.strip()
        if not line or line.startswith("#") or RC_VIA.match(line):
            continue
        match = RC_LAYER.match(line) or RC_WIRE.match(line)
        if not match:
            raise unparsed(path, number, raw)
        key = match.group(1) if match.re is RC_LAYER else f"{match.group(1)} wire"
        try:
            capacitance[key] = float(match.group(3))
        except ValueError:
            raise ReportError(f"{path}:{number}: '{match.group(3)}' is not a number")
    return capacitance


# ECO summary, as flow/eco.tcl writes it

def read_eco_summary(path, level):
    count = r"\s+(\d+)\s+[\d.]+%"
    patterns = [
        ("head", re.compile(r"^eco (\w+): against (\S+), (\d+) cells \(fill, taps and blocks aside\)$")),
        ("added", re.compile(rf"^  added{count}$")),
        ("removed", re.compile(rf"^  removed{count}$")),
        ("resized", re.compile(rf"^  resized{count}$")),
        ("moved", re.compile(rf"^  moved{count}$")),
        ("sum", re.compile(rf"^  changes in all{count}$")),
        ("banned", re.compile(r"^  banned cells\s+(\d+) before, (\d+) replaced, (\d+) after$")),
        ("nets", re.compile(r"^  nets rerouted\s+(\d+) changed, (\d+) more for pin access$")),
        ("route", re.compile(r"^  route\s+(\d+) markers, (\d+) antenna violations$")),
        ("slack_head", re.compile(r"^  slack in ps, both modes: signed off \(kit RC\) / kit update before repair / "
                                  r"after the ECO \(update RC\)$")),
        ("slack", re.compile(r"^  (setup|hold)\s+(SS|TT|FF)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)$")),
    ]
    summary = {"slack": {}}
    for number, line in enumerate(read_lines(path), 1):
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise unparsed(path, number, line)
        values = match.groups()
        if kind == "slack":
            key = (values[0], values[1])
            if key in summary["slack"]:
                raise ReportError(f"{path}:{number}: {values[0]} {values[1]} given twice")
            summary["slack"][key] = tuple(float(value) for value in values[2:])
            continue
        if kind in summary:
            raise ReportError(f"{path}:{number}: a second '{kind}' line")
        if kind == "head":
            if values[0] != level:
                raise ReportError(f"{path}: the summary of {values[0]}, expected {level}")
            summary[kind] = int(values[2])
        elif kind == "slack_head":
            summary[kind] = True
        elif len(values) == 1:
            summary[kind] = int(values[0])
        else:
            summary[kind] = tuple(int(value) for value in values)
    missing = [kind for kind, _ in patterns if kind != "slack" and kind not in summary]
    missing += [f"{check} {corner}" for check in CHECKS for corner in CORNERS if (check, corner) not in summary["slack"]]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return summary


# Change count of make check-eco, as scripts/eco_changes.py writes it

def read_changes(path, level, limit_pct):
    patterns = [
        ("head", re.compile(r"^(\w+): (\S+) against (\S+)$")),
        ("cells", re.compile(r"^frozen cells (\d+) \(fill, taps and blocks aside\), ECO cells (\d+)$")),
        ("change", re.compile(r"^  (added|removed|resized|moved)\s+(\d+)\s+[\d.]+%(?:  \S.*)?$")),
        ("sum", re.compile(r"^  sum\s+(\d+)\s+[\d.]+%  limit (\S+)% = ([\d.]+)$")),
        ("verdict", re.compile(r"^(pass|FAIL) eco changes of (\w+): (\d+) \([\d.]+%\), limit (\S+)%$")),
    ]
    changes = {}
    for number, line in enumerate(read_lines(path), 1):
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise unparsed(path, number, line)
        values = match.groups()
        key = values[0] if kind == "change" else kind
        if key in changes:
            raise ReportError(f"{path}:{number}: a second '{key}' line")
        if kind == "head":
            if values[0] != level:
                raise ReportError(f"{path}: the changes of {values[0]}, expected {level}")
            changes[key] = values
        elif kind == "cells":
            changes[key] = (int(values[0]), int(values[1]))
        elif kind == "change":
            changes[key] = int(values[1])
        elif kind == "sum":
            changes[key] = (int(values[0]), float(values[1]))
        elif kind == "verdict":
            changes[key] = (values[0], values[1], int(values[2]), float(values[3]))
    missing = [key for key in ("head", "cells", "added", "removed", "resized", "moved", "sum", "verdict")
               if key not in changes]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    if changes["verdict"][1] != level:
        raise ReportError(f"{path}: verdict of {changes['verdict'][1]}, expected {level}")
    total = sum(changes[key] for key in ("added", "removed", "resized", "moved"))
    if changes["sum"][0] != total or changes["verdict"][2] != total:
        raise ReportError(f"{path}: the sum {changes['sum'][0]} is not the changes' {total}")
    if changes["sum"][1] != limit_pct or changes["verdict"][3] != limit_pct:
        raise ReportError(f"{path}: counted against a limit of {changes['sum'][1]:g}%, this report's is {limit_pct:g}%; "
                          "make check-eco with that ECO_LIMIT_PCT writes it again")
    return changes


def read_banned_targets(path):
    """The check-eco count of banned cells at each level, from check_targets.py's table."""
    pattern = re.compile(r"^cells the kit update bans, (\w+)\s+0\s+(\d+)(?: \([^)]*\))?\s+(PASS|FAIL)$")
    found = {}
    for line in read_lines(path):
        if line.startswith("cells the kit update bans"):
            match = pattern.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed line '{line}'")
            found[match.group(1)] = (int(match.group(2)), match.group(3))
    missing = [level for level in LEVELS if level not in found]
    if missing:
        raise ReportError(f"{path}: no banned-cell count for {', '.join(missing)}")
    return found


# Sign-off reports

def report_path(place):
    return place if place.endswith(".json") else os.path.join(place, "report.json")


def read_signoff(place, config):
    path = report_path(place)
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: not read: {error}")
    problems = []
    for key in ("name", "verdict", "release", "not_run", "checks", "figures"):
        if key not in report:
            problems.append(f"no '{key}'")
    if problems:
        raise ReportError(f"{path}: {', '.join(problems)}")
    if report["name"] != config:
        raise ReportError(f"{path}: the report of {report['name']}, expected {config}")
    figures = report["figures"]
    names = [f"{check}_slack_{mode}_{corner}_ns" for check in CHECKS for mode in MODES for corner in CORNERS]
    names += ["setup_slack_ns", "hold_slack_ns"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            problems.append(f"no figure {name}")
    checks = report["checks"]
    for name in ("drc", "lvs"):
        if name in report["not_run"]:
            problems.append(f"check {name} not run")
        elif name not in checks:
            problems.append(f"no check {name}")
        else:
            for item in checks[name].get("items", []):
                if not all(isinstance(item.get(key), str) for key in ("name", "status", "text")):
                    problems.append(f"check {name}: an item without name, status or text")
                    break
            if not checks[name].get("items"):
                problems.append(f"check {name}: no items")
    for name, check in checks.items():
        if not isinstance(check, dict) or not isinstance(check.get("status"), str):
            problems.append(f"check {name}: no status")
    if problems:
        raise ReportError(f"{path}: {', '.join(problems)}")
    return report


def read_flow_rc(path):
    """The upper layers' RC that the flow sets after the kit's, as both runs use it."""
    capacitance = {}
    for raw in read_lines(path):
        match = RC_LAYER.match(raw.strip())
        if match:
            try:
                capacitance[match.group(1)] = float(match.group(3))
            except ValueError:
                raise ReportError(f"{path}: '{match.group(3)}' is not a number")
    if not capacitance:
        raise ReportError(f"{path}: no set_layer_rc")
    return capacitance


def read_pending(path):
    keys = set()
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(\S+)  \S", line)
        if not match:
            raise unparsed(path, number, line)
        keys.add(match.group(1))
    return keys


# Flat timing logs

def read_flat(folder):
    pattern = re.compile(r"^(pass|FAIL)\s+(\w+) (\w+) (setup|hold): worst (-?\d+\.\d) ps, TNS (-?\d+\.\d) ps$")
    results = {}
    errors = []
    for mode in MODES:
        for corner in FLAT_CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.log")
            try:
                lines = read_lines(path)
            except ReportError as error:
                errors.append(str(error))
                continue
            for number, line in enumerate(lines, 1):
                if not re.match(r"^(pass|FAIL)\b", line):
                    continue
                match = pattern.match(line)
                if not match or match.group(2) != mode or match.group(3) != corner:
                    errors.append(str(unparsed(path, number, line)))
                    continue
                key = (match.group(4), mode, corner)
                if key in results:
                    errors.append(f"{path}:{number}: a second {match.group(4)} line")
                    continue
                results[key] = (match.group(1), float(match.group(5)), float(match.group(6)))
            for check in CHECKS:
                if (check, mode, corner) not in results:
                    errors.append(f"{path}: no {check} line")
    if errors:
        raise ReportError("; ".join(errors))
    return results


# reStructuredText

def escape(text):
    """Inline markup and list starts taken as text; an underscore ends a reference only before a non-word."""
    text = re.sub(r"([\\*`|])", r"\\\1", str(text))
    text = re.sub(r"_(?![A-Za-z0-9])", r"\\_", text)
    if re.match(r"^([-+]\s|\(?[0-9A-Za-z#]{1,3}[.)](\s|$))", text):
        text = "\\" + text
    return text


def table(caption, headers, rows):
    """A simple table under a table directive; a first cell left empty would join its row to the one above."""
    rows = [[escape(cell) for cell in row] for row in rows]
    headers = [escape(cell) for cell in headers]
    for row in rows:
        if len(row) != len(headers) or not row[0]:
            raise ReportError(f"table '{caption}': malformed row {row}")
    widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
    border = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {escape(caption)}", ""]
    lines.append(border)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip())
    lines.append(border)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def ps(value):
    return f"{value:.1f}"


def ns_to_ps(value):
    return f"{1000 * value:.1f}"


def share(count, total):
    return f"{count} ({100 * count / total:.3f}%)"


def ratio(after, before):
    return f"{after / before:.4f}" if before else ""


# Tables

def kit_tables(kit, kit_rc, flow_rc, update_rc):
    lines = heading("Cells and layer RC of the update", "-")
    rows = []
    for reason, total, split in kit["reasons"]:
        rows.append([reason] + [str(split.get(flavour, 0)) for flavour in FLAVOURS] + [str(total)])
    rows.append(["all banned cells"] + [str(sum(row[2].get(flavour, 0) for row in kit["reasons"]))
                                        for flavour in FLAVOURS] + [str(kit["banned"])])
    lines += table(f"Cells the update bans, by Liberty function and flavour, of {kit['cells_read']} cells "
                   f"in {kit['libraries']} libraries",
                   ["reason"] + list(FLAVOURS) + ["all"], rows)
    rows = [["AND-OR and OR-AND without inversion, a group of 3 or more", str(kit["plain"])],
            ["inverting, more than two levels, a term of 3 or more when flattened", str(kit["inverting"])]]
    lines += table("Cells with a group of three that the update leaves allowed", ["kind", "cells"], rows)

    entries, scale = kit["rules"]
    rows = []
    for name, count, before, after, factor in kit["rules_layers"]:
        if name not in kit_rc or name not in update_rc:
            raise ReportError(f"layer {name} of the extraction rules has no capacitance in both layer RC files")
        rows.append([name, f"{kit_rc[name]:.6g}", f"{update_rc[name]:.6g}", ratio(update_rc[name], kit_rc[name]),
                     str(count), factor])
    for name in ("signal wire", "clock wire"):
        if name not in kit_rc or name not in update_rc:
            raise ReportError(f"the {name} estimate is not in both layer RC files")
        rows.append([name, f"{kit_rc[name]:.6g}", f"{update_rc[name]:.6g}", ratio(update_rc[name], kit_rc[name]),
                     "", ""])
    for name in sorted(set(update_rc) - set(kit_rc)):
        if name not in flow_rc:
            raise ReportError(f"layer {name} of the update's layer RC is neither the kit's nor the flow's")
        rows.append([name, f"{flow_rc[name]:.6g}", f"{update_rc[name]:.6g}", ratio(update_rc[name], flow_rc[name]),
                     "", ""])
    lines += table(f"Capacitance by layer: placement and routing estimates in fF/um, the kit's (the flow's for the "
                   "upper layers) and the update's, "
                   f"and the extraction rules' capacitance entries, {entries} scaled by {scale:g}; "
                   f"kept in the rules: {kit['kept']}",
                   ["layer", "estimate, kit", "estimate, update", "ratio", "rule entries", "ratio of sums"], rows)
    scaled, upper, vias = kit["layer_rc"]
    if scaled != len(kit["rules_layers"]):
        raise ReportError(f"the layer RC scales {scaled} layers, the extraction rules {len(kit['rules_layers'])}")
    return lines


def change_tables(summaries, changes, banned_targets, signoff, pending, limit_pct):
    lines = heading("Changes at each level", "-")
    rows = []

    def row(label, values):
        rows.append([label] + [values[level] for level in LEVELS])

    count = {level: summaries[level]["head"] for level in LEVELS}
    for level in LEVELS:
        frozen, eco = changes[level]["cells"]
        if frozen != count[level]:
            raise ReportError(f"{level}: the ECO counted {count[level]} frozen cells, check-eco {frozen}")
        for key in ("added", "removed", "resized", "moved"):
            if summaries[level][key] != changes[level][key]:
                raise ReportError(f"{level}: the ECO counted {summaries[level][key]} cells {key}, "
                                  f"check-eco {changes[level][key]}")
        if banned_targets[level][0] != summaries[level]["banned"][2]:
            raise ReportError(f"{level}: the ECO left {summaries[level]['banned'][2]} banned cells, "
                              f"check-eco counts {banned_targets[level][0]}")
    row("frozen cells (fill, taps and blocks aside)", {level: str(count[level]) for level in LEVELS})
    row("cells after the ECO", {level: str(changes[level]["cells"][1]) for level in LEVELS})
    for key in ("added", "removed", "resized", "moved"):
        row(f"cells {key}", {level: share(changes[level][key], count[level]) for level in LEVELS})
    row("changes in all", {level: share(changes[level]["sum"][0], count[level]) for level in LEVELS})
    row(f"limit, {limit_pct:g}% of the frozen cells", {level: str(int(limit_pct / 100 * count[level]))
                                                         for level in LEVELS})
    row("change count, check-eco", {level: changes[level]["verdict"][0] for level in LEVELS})
    figures = {}
    for level in LEVELS:
        frozen_check = signoff[f"{level}_eco"]["checks"].get("frozen", {})
        values = frozen_check.get("figures", {})
        keys = ("cells_added", "cells_removed", "cells_resized", "cells_moved")
        if all(isinstance(values.get(key, {}).get("value"), (int, float)) for key in keys):
            figures[level] = " / ".join(str(values[key]["value"]) for key in keys)
        else:
            figures[level] = f"not given, frozen check {frozen_check.get('status', 'absent')}"
            if f"{level}_eco:frozen" in pending:
                figures[level] += " (open item)"
    row("added / removed / resized / moved, sign-off", figures)
    row("banned cells before the ECO", {level: str(summaries[level]["banned"][0]) for level in LEVELS})
    row("banned cells replaced", {level: str(summaries[level]["banned"][1]) for level in LEVELS})
    row("banned cells after the ECO", {level: str(summaries[level]["banned"][2]) for level in LEVELS})
    row("banned cells after, check-eco", {level: f"{banned_targets[level][0]}, {banned_targets[level][1]}"
                                          for level in LEVELS})
    row("nets rerouted, pins changed", {level: str(summaries[level]["nets"][0]) for level in LEVELS})
    row("nets rerouted for pin access", {level: str(summaries[level]["nets"][1]) for level in LEVELS})
    row("DRC markers after detailed route", {level: str(summaries[level]["route"][0]) for level in LEVELS})
    row("antenna violations", {level: str(summaries[level]["route"][1]) for level in LEVELS})
    lines += table("The ECO against each level's frozen layout; a cell both resized and moved counts twice",
                   ["quantity", *LEVELS], rows)
    return lines


def timing_tables(summaries, signoff, flat_before, flat_after):
    lines = heading("Timing", "-")
    headers = ["check", "corner", "frozen, ECO run", "frozen, sign-off func", "frozen, sign-off shift",
               "update, unrepaired", "after, ECO run", "after, sign-off func", "after, sign-off shift"]
    for level in LEVELS:
        frozen = signoff[level]["figures"]
        after = signoff[f"{level}_eco"]["figures"]
        rows = []
        for check in CHECKS:
            for corner in CORNERS:
                kit, unrepaired, eco = summaries[level]["slack"][(check, corner)]
                rows.append([check, corner, ps(kit),
                             ns_to_ps(frozen[f"{check}_slack_func_{corner}_ns"]),
                             ns_to_ps(frozen[f"{check}_slack_shift_{corner}_ns"]), ps(unrepaired), ps(eco),
                             ns_to_ps(after[f"{check}_slack_func_{corner}_ns"]),
                             ns_to_ps(after[f"{check}_slack_shift_{corner}_ns"])])
        lines += table(f"Worst slack of {level} in ps: frozen, the signed-off layout with the kit's RC and rules; "
                       "update, the same layout with the update's, before repair; after, the ECO's layout with the "
                       "update's. The ECO run times both modes together; sign-off times each.", headers, rows)
    rows = []
    for check in CHECKS:
        for mode in MODES:
            for corner in FLAT_CORNERS:
                before = flat_before[(check, mode, corner)]
                after = flat_after[(check, mode, corner)]
                rows.append([check, mode, corner, ps(before[1]), ps(after[1]), f"{after[1] - before[1]:+.1f}",
                             before[0], after[0]])
    lines += table("Flat timing of the top with the six engines' netlists and parasitics, worst slack in ps, "
                   "on sign-off's extraction of the frozen layouts and of the ECO's",
                   ["check", "mode", "corner", "frozen", "after", "change", "frozen verdict", "after verdict"], rows)
    return lines


def signoff_tables(signoff, pending):
    lines = heading("Sign-off", "-")
    rows = []
    for config in CONFIGS:
        report = signoff[config]
        by_status = {}
        for name, check in report["checks"].items():
            by_status.setdefault(check["status"], []).append(name)
        passed = len(by_status.pop("pass", []))
        parts = [f"{passed} passed"]
        for status, names in sorted(by_status.items()):
            shown = [f"{name} (open item)" if f"{config}:{name}" in pending else name for name in names]
            parts.append(f"{status}: {', '.join(shown)}")
        if report["not_run"]:
            parts.append(f"not run: {len(report['not_run'])}")
        rows.append([config, str(report["verdict"]), "yes" if report["release"] else "no",
                     ns_to_ps(report["figures"]["setup_slack_ns"]), ns_to_ps(report["figures"]["hold_slack_ns"]),
                     "; ".join(parts)])
    lines += table("Verdicts of the four sign-off configurations, with the worst setup and hold slack of all modes "
                   "and corners in ps; an open item is in the project's pending list",
                   ["configuration", "verdict", "release", "setup", "hold", "checks"], rows)
    rows = []
    for config in CONFIGS:
        for name in ("drc", "lvs"):
            check = signoff[config]["checks"][name]
            for item in check["items"]:
                rows.append([config, name.upper(), item["name"], item["status"], item["text"]])
            for note in check.get("notes", []):
                rows.append([config, name.upper(), "note", "", str(note)])
    notes = []
    for config in CONFIGS:
        for name in ("slack", "electrical"):
            check = signoff[config]["checks"].get(name)
            if check is None:
                raise ReportError(f"{config}: no check {name}")
            for note in check.get("notes", []):
                notes.append([config, name, str(note)])
    if notes:
        lines += table("Sign-off's notes on timing and electrical checks", ["configuration", "check", "note"], notes)
    lines += table("DRC and LVS items of each configuration, with sign-off's notes",
                   ["configuration", "check", "item", "status", "result"], rows)
    return lines


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build")
    parser.add_argument("--kit-rc", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/setRC.tcl"),
                        help="the kit's layer RC")
    parser.add_argument("--flow-rc", default=os.path.join(REPOSITORY, "flow", "common.tcl"),
                        help="the flow's script that sets the upper layers' RC")
    parser.add_argument("--kit-update", help="the update's folder (BUILD/kit_update)")
    parser.add_argument("--eco", help="the ECO's folder, with check-eco's reports (BUILD/eco)")
    parser.add_argument("--engine-signoff", help="sign-off folder or report.json (BUILD/signoff/kwle_engine)")
    parser.add_argument("--top-signoff", help="(BUILD/signoff/kwle_top)")
    parser.add_argument("--engine-eco-signoff", help="(BUILD/signoff/kwle_engine_eco)")
    parser.add_argument("--top-eco-signoff", help="(BUILD/signoff/kwle_top_eco)")
    parser.add_argument("--flat-before", help="flat timing logs of the frozen layouts (BUILD/flat/timing)")
    parser.add_argument("--flat-after", help="flat timing logs of the ECO's layouts (BUILD/flat_eco/timing)")
    parser.add_argument("--pending", default=os.path.join(REPOSITORY, "signoff", "pending"))
    parser.add_argument("--limit-pct", type=float, default=4.0, help="the ECO's change limit")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    build = arguments.build
    kit_update = arguments.kit_update or os.path.join(build, "kit_update")
    eco = arguments.eco or os.path.join(build, "eco")
    places = {"kwle_engine": arguments.engine_signoff or os.path.join(build, "signoff", "kwle_engine"),
              "kwle_top": arguments.top_signoff or os.path.join(build, "signoff", "kwle_top"),
              "kwle_engine_eco": arguments.engine_eco_signoff or os.path.join(build, "signoff", "kwle_engine_eco"),
              "kwle_top_eco": arguments.top_eco_signoff or os.path.join(build, "signoff", "kwle_top_eco")}
    flat_before = arguments.flat_before or os.path.join(build, "flat", "timing")
    flat_after = arguments.flat_after or os.path.join(build, "flat_eco", "timing")

    # Every input read, and every error gathered, before anything is written
    errors = []
    inputs = []

    def attempt(reader, *values):
        try:
            return reader(*values)
        except ReportError as error:
            errors.append(str(error))
            return None

    kit = attempt(read_kit_report, os.path.join(kit_update, "report.txt"))
    kit_rc = attempt(read_set_rc, arguments.kit_rc)
    flow_rc = attempt(read_flow_rc, arguments.flow_rc)
    update_rc = attempt(read_set_rc, os.path.join(kit_update, "setRC.tcl"))
    inputs += [os.path.join(kit_update, "report.txt"), os.path.join(kit_update, "setRC.tcl"), arguments.kit_rc,
               arguments.flow_rc]
    summaries, changes = {}, {}
    for level in LEVELS:
        summaries[level] = attempt(read_eco_summary, os.path.join(eco, level, "eco_summary.txt"), level)
        changes[level] = attempt(read_changes, os.path.join(eco, level, "changes.txt"), level, arguments.limit_pct)
        inputs += [os.path.join(eco, level, "eco_summary.txt"), os.path.join(eco, level, "changes.txt")]
    banned_targets = attempt(read_banned_targets, os.path.join(eco, "check_targets.txt"))
    inputs.append(os.path.join(eco, "check_targets.txt"))
    signoff = {}
    for config in CONFIGS:
        signoff[config] = attempt(read_signoff, places[config], config)
        inputs.append(report_path(places[config]))
    flat = {"before": attempt(read_flat, flat_before), "after": attempt(read_flat, flat_after)}
    inputs += [os.path.join(flat_before, "{func,shift}_{SS,FF}.log"), os.path.join(flat_after, "{func,shift}_{SS,FF}.log")]
    pending = attempt(read_pending, arguments.pending)
    inputs.append(arguments.pending)

    lines = []
    if not errors:
        try:
            lines += kit_tables(kit, kit_rc, flow_rc, update_rc)
            lines += change_tables(summaries, changes, banned_targets, signoff, pending, arguments.limit_pct)
            lines += timing_tables(summaries, signoff, flat["before"], flat["after"])
            lines += signoff_tables(signoff, pending)
        except ReportError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"eco_report: FAIL {error}", file=sys.stderr)
        count = f"{len(errors)} error" + ("s" if len(errors) > 1 else "")
        print(f"eco_report: FAIL ({count}); {arguments.out} not written", file=sys.stderr)
        return 1

    head = [".. generated by scripts/eco_report.py from the kit update's report and layer RC, the ECO's summaries "
            "and check-eco reports, the four sign-off reports, the flat timing logs and the pending list, "
            "as listed here; do not edit",
            *[f"   {shown(path)}" for path in inputs], ""]
    text = "\n".join(head + lines).rstrip("\n") + "\n"
    # Sign-off's texts name files by their real path: name them under the build folder as given, so that the
    # tables do not depend on where the build folder lives
    real = os.path.realpath(build)
    if real != os.path.abspath(build):
        text = text.replace(real + os.sep, build.rstrip(os.sep) + os.sep)
    folder = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(folder, exist_ok=True)
    with open(arguments.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    print(f"eco_report: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
