#!/usr/bin/env python3
"""Tables of the kit update's change report, in reStructuredText, from the update's report and layer RC,
the ECO's summaries and checks, the four sign-off reports and the flat timing logs. Release 1.0.2 adds the
coupling repair's summaries and changes, the sign-off goal on the change count and the coupling bound.

  eco_report.py [--release 1.0.2] [--build build] [--engine-signoff DIR ...] [--flat-before DIR]
                [--flat-after DIR] [--bound DIR] --out RST
"""
import argparse
import json
import os
import re
import sys
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("kwle_engine", "kwle_top")
CONFIGS = ("kwle_engine", "kwle_top", "kwle_engine_eco", "kwle_top_eco")
CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
FLAVOURS = ("LVT", "RVT", "SLVT")
RELEASES = ("1.0.1", "1.0.2")
STAGE = "coupling"
SUFFIX_FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BOUND_LABELS = {"coupling": "every net", "coupling_data": "data nets"}
BOUND_FIGURES = {"setup_worst_ps": "setup worst", "setup_tns_ps": "setup TNS", "hold_worst_ps": "hold worst",
                 "hold_tns_ps": "hold TNS"}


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
            changes[key] = (int(values[0]), float(values[1]), float(values[2]))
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


# Coupling repair, as flow/coupling.tcl writes it

def read_coupling_summary(path, level):
    patterns = [
        ("head", re.compile(r"^coupling repair (\w+): against (\S+), (\d+) cells \(fill, taps and blocks aside\)$")),
        ("coupling", re.compile(r"^  coupling repair\s+(\d+) added,\s+(\d+) resized$")),
        ("limits", re.compile(r"^  limits and hold\s+(\d+) added,\s+(\d+) resized$")),
        ("served", re.compile(r"^  coupling repair serves (\d+) listed endpoints; (\d+) changes without a listed net$")),
        ("start", re.compile(r"^  start cells\s+(\d+) moved, (\d+) removed$")),
        ("ports", re.compile(r"^  ports\s+(\d+) with the flat budget$")),
        ("nets", re.compile(r"^  nets rerouted\s+(\d+) changed, (\d+) with double spacing, (\d+) more for pin access$")),
        ("route", re.compile(r"^  route\s+(\d+) markers, (\d+) antenna violations$")),
    ]
    summary = {}
    for number, line in enumerate(read_lines(path), 1):
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise unparsed(path, number, line)
        if kind in summary:
            raise ReportError(f"{path}:{number}: a second '{kind}' line")
        values = match.groups()
        if kind == "head":
            if values[0] != level:
                raise ReportError(f"{path}: the summary of {values[0]}, expected {level}")
            summary[kind] = (values[1], int(values[2]))
        else:
            summary[kind] = tuple(int(value) for value in values)
    missing = [kind for kind, _ in patterns if kind not in summary]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return summary


def read_coupling_changes(path):
    """Each change of the stage: class, kind, instance, masters, and for the coupling class the listed net
    with its worst flat slack and endpoint."""
    lines = read_lines(path)
    if lines[0].split() != ["#", "class", "kind", "instance", "from", "to", "net", "slack", "endpoint"]:
        raise unparsed(path, 1, lines[0])
    changes = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 8:
            raise ReportError(f"{path}:{number}: unparsed line '{line}', {len(fields)} fields where 8 are due")
        category, kind, instance, before, after, net, slack, endpoint = fields
        if category not in ("coupling", "limits"):
            raise ReportError(f"{path}:{number}: class '{category}', expected coupling or limits")
        if kind not in ("added", "resized"):
            raise ReportError(f"{path}:{number}: kind '{kind}', expected added or resized; the stage's "
                              "summary counts no other")
        if (category, instance) in seen:
            raise ReportError(f"{path}:{number}: {instance} changed twice in the class {category}")
        seen.add((category, instance))
        if after == "-" or (kind == "added") != (before == "-") or before == after:
            raise ReportError(f"{path}:{number}: masters '{before}' to '{after}' do not fit a cell {kind}")
        change = {"class": category, "kind": kind, "instance": instance, "from": before, "to": after,
                  "net": None, "slack": None, "mode": None, "endpoint": None}
        if (net, slack, endpoint) == ("-", "-", "-"):
            changes.append(change)
            continue
        if category == "limits":
            raise ReportError(f"{path}:{number}: a change of the class limits with a net, slack or endpoint")
        mode, _, pin = endpoint.partition(":")
        if net == "-" or mode not in MODES or not pin:
            raise unparsed(path, number, line)
        try:
            change["slack"] = float(slack)
        except ValueError:
            raise ReportError(f"{path}:{number}: slack '{slack}' is not a number")
        change.update(net=net, mode=mode, endpoint=pin)
        changes.append(change)
    return changes


def read_final_timing(path):
    """Key and value lines; the worst slack of each check and corner, the cells and the banned cells."""
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        match = re.match(r"^(\w+) (-?\d+(?:\.\d+)?)$", line)
        if not match:
            raise unparsed(path, number, line)
        if match.group(1) in figures:
            raise ReportError(f"{path}:{number}: a second '{match.group(1)}' line")
        figures[match.group(1)] = float(match.group(2))
    keys = [f"{check}_worst_{corner}_ps" for check in CHECKS for corner in CORNERS] + ["cells", "banned"]
    missing = [key for key in keys if key not in figures]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return figures


def read_change_goal(path):
    """The most changes that sign-off's goal on the ECO's change count allows."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path}: not read: {error}")
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "eco_changes"]
    if len(goals) != 1:
        raise ReportError(f"{path}: {len(goals)} goals on the figure eco_changes, expected one")
    if not isinstance(goals[0].get("max"), int):
        raise ReportError(f"{path}: the goal on eco_changes has no whole-number max")
    return goals[0]["max"]


# Coupling bound, as scripts/coupling_bound.py writes it, and the flat timing reports it judges

def read_bound_report(path):
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise unparsed(path, number, line)
        if words[0] in figures:
            raise ReportError(f"{path}:{number}: a second '{words[0]}' line")
        figures[words[0]] = words[1]
    return figures


def read_bound(folder):
    path = os.path.join(folder, "coupling_bound.txt")
    target = re.compile(r"^(pass|FAIL)  ([\w/.-]+) (\w+): (-?\d+\.\d) ps, target (-?\d+\.\d) ps$")
    verdict = re.compile(r"^(pass|FAIL)  coupling_bound: (.+)$")
    lines = read_lines(path)
    rows = []
    reports = {}
    for number, line in enumerate(lines[:-1], 1):
        match = target.match(line)
        if not match:
            raise unparsed(path, number, line)
        status, report, key, figure, limit = match.groups()
        if any(row["report"] == report and row["key"] == key for row in rows):
            raise ReportError(f"{path}:{number}: {report} {key} judged twice")
        if (status == "pass") != (float(figure) >= float(limit)):
            raise ReportError(f"{path}:{number}: verdict {status} on {figure} ps against {limit} ps")
        if report not in reports:
            reports[report] = read_bound_report(os.path.join(folder, report + ".txt"))
        figures = reports[report]
        source = os.path.join(folder, report + ".txt")
        try:
            value = float(figures[key])
            factor = float(figures["coupling_factor"])
        except KeyError as error:
            raise ReportError(f"{source}: no line for {error.args[0]}")
        except ValueError:
            raise ReportError(f"{source}: {key} or coupling_factor is not a number")
        if f"{value:.1f}" != figure:
            raise ReportError(f"{path}:{number}: {report} {key} reads {figure} ps, the report {value:.1f} ps")
        rows.append({"report": report, "key": key, "figure": float(figure), "target": float(limit),
                     "verdict": status, "factor": factor})
    number = len(lines)
    match = verdict.match(lines[-1])
    if not match:
        raise unparsed(path, number, lines[-1])
    if not rows:
        raise ReportError(f"{path}: no figure judged")
    misses = sum(row["verdict"] == "FAIL" for row in rows)
    counted = re.fullmatch(r"(\d+) figures at or above their targets", match.group(2))
    if match.group(1) == "FAIL":
        counted = re.fullmatch(r"(\d+) of (\d+) figures under their targets", match.group(2))
        if not counted:
            raise ReportError(f"{path}:{number}: the bound did not judge every figure: {match.group(2)}")
    if not counted or int(counted.groups()[-1]) != len(rows) or (match.group(1) == "FAIL") != bool(misses) \
            or (match.group(1) == "FAIL" and int(counted.group(1)) != misses):
        raise ReportError(f"{path}:{number}: '{lines[-1]}' does not fit the {len(rows)} figures above, "
                          f"{misses} under their targets")
    return {"rows": rows, "verdict": match.group(1), "reports": sorted(reports)}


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


def signoff_changes(signoff, pending):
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
    return figures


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
    row("added / removed / resized / moved, sign-off", signoff_changes(signoff, pending))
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


def check_signed_layout(report, level):
    """Sign-off of the ECO configuration ran on the coupling repair's layout, not on the kit update's ECO alone."""
    pattern = re.compile(rf"(^|/){level}/{STAGE}/final/{level}\.def$")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not any(pattern.search(name) for name in inputs):
        names = sorted(name for name in inputs or {} if name.endswith(f"{level}.def"))
        raise ReportError(f"sign-off of {level}_eco ran on {', '.join(names) or 'no DEF it names'}, "
                          f"not on the coupling repair's {level}/{STAGE}/final/{level}.def")


def stage_counts(changes):
    counts = {}
    for category in ("coupling", "limits"):
        for kind in ("added", "resized"):
            counts[(category, kind)] = sum(change["class"] == category and change["kind"] == kind
                                           for change in changes)
    return counts


def check_coupling(level, summary, coupling, changes, banned_targets):
    """The stage's summary, change list, final timing and check-eco's counts against one another."""
    repair = coupling["summary"]
    counts = stage_counts(coupling["changes"])
    for category in ("coupling", "limits"):
        listed = (counts[(category, "added")], counts[(category, "resized")])
        if listed != repair[category]:
            raise ReportError(f"{level}: the coupling repair's summary counts {repair[category][0]} added and "
                              f"{repair[category][1]} resized in the class {category}, its change list "
                              f"{listed[0]} and {listed[1]}")
    served = {(change["mode"], change["endpoint"]) for change in coupling["changes"] if change["endpoint"]}
    unserved = sum(change["class"] == "coupling" and not change["net"] for change in coupling["changes"])
    if (len(served), unserved) != repair["served"]:
        raise ReportError(f"{level}: the coupling repair's summary gives {repair['served'][0]} endpoints served "
                          f"and {repair['served'][1]} changes without a listed net, its change list "
                          f"{len(served)} and {unserved}")
    start = summary["head"] + summary["added"] - summary["removed"]
    if repair["head"][1] != start:
        raise ReportError(f"{level}: the coupling repair starts from {repair['head'][1]} cells, the kit update's "
                          f"ECO ends with {start}")
    final = start + counts[("coupling", "added")] + counts[("limits", "added")] - repair["start"][1]
    timing = coupling["timing"]
    if timing["cells"] != final or changes["cells"][1] != final:
        raise ReportError(f"{level}: the coupling repair ends with {final} cells by its summary, "
                          f"{timing['cells']:g} by its timing, {changes['cells'][1]} by check-eco")
    if changes["cells"][0] != summary["head"]:
        raise ReportError(f"{level}: the ECO counted {summary['head']} frozen cells, check-eco {changes['cells'][0]}")
    if banned_targets[level][0] != timing["banned"]:
        raise ReportError(f"{level}: the coupling repair left {timing['banned']:g} banned cells, "
                          f"check-eco counts {banned_targets[level][0]}")

    # Against the frozen layout a cell that both stages change counts once, so the stages give upper bounds
    bounds = {"added": summary["added"] + counts[("coupling", "added")] + counts[("limits", "added")],
              "removed": summary["removed"] + repair["start"][1],
              "resized": summary["resized"] + counts[("coupling", "resized")] + counts[("limits", "resized")],
              "moved": summary["moved"] + repair["start"][0]}
    for key, most in bounds.items():
        if changes[key] > most:
            raise ReportError(f"{level}: check-eco counts {changes[key]} cells {key} against the frozen layout, "
                              f"the two stages at most {most}")


def stage_tables(summaries, coupling, changes, goals, banned_targets, signoff, pending, limit_pct):
    lines = heading("Changes at each level", "-")
    for level in LEVELS:
        check_coupling(level, summaries[level], coupling[level], changes[level], banned_targets)
        check_signed_layout(signoff[f"{level}_eco"], level)
    count = {level: summaries[level]["head"] for level in LEVELS}
    counts = {level: stage_counts(coupling[level]["changes"]) for level in LEVELS}
    rows = []

    def row(label, values):
        rows.append([label] + [values[level] for level in LEVELS])

    for key in ("added", "removed", "resized", "moved"):
        row(f"kit update's ECO, cells {key}", {level: str(summaries[level][key]) for level in LEVELS})
    for category, label in (("coupling", "coupling repair"), ("limits", "limits and hold")):
        for kind in ("added", "resized"):
            row(f"{label}, cells {kind}", {level: str(counts[level][(category, kind)]) for level in LEVELS})
    for key in ("added", "removed", "resized", "moved"):
        row(f"whole ECO, cells {key}", {level: share(changes[level][key], count[level]) for level in LEVELS})
    row("whole ECO, changes in all", {level: share(changes[level]["sum"][0], count[level]) for level in LEVELS})
    row(f"limit, {limit_pct:g}% of the frozen cells", {level: f"{changes[level]['sum'][2]:g}" for level in LEVELS})
    row("goal of sign-off, most changes", {level: str(goals[level]) for level in LEVELS})
    row("change count, check-eco", {level: changes[level]["verdict"][0] for level in LEVELS})
    lines += table("Changes by stage and class: the kit update's ECO against the frozen layout, the coupling "
                   "repair and the changes that keep the limits and hold after it against the ECO's layout, and "
                   "the whole ECO against the frozen layout with its share of the frozen cells; a cell both "
                   "resized and moved counts twice, and a cell that both stages change counts once in the whole",
                   ["quantity", *LEVELS], rows)

    rows = []
    row("frozen cells (fill, taps and blocks aside)", {level: str(count[level]) for level in LEVELS})
    row("cells after the kit update's ECO", {level: str(coupling[level]["summary"]["head"][1]) for level in LEVELS})
    row("cells after the coupling repair", {level: str(changes[level]["cells"][1]) for level in LEVELS})
    row("added / removed / resized / moved, sign-off", signoff_changes(signoff, pending))
    row("banned cells before the ECO", {level: str(summaries[level]["banned"][0]) for level in LEVELS})
    row("banned cells replaced", {level: str(summaries[level]["banned"][1]) for level in LEVELS})
    row("banned cells after the kit update's ECO", {level: str(summaries[level]["banned"][2]) for level in LEVELS})
    row("banned cells after the coupling repair", {level: f"{coupling[level]['timing']['banned']:g}"
                                                   for level in LEVELS})
    row("banned cells after, check-eco", {level: f"{banned_targets[level][0]}, {banned_targets[level][1]}"
                                          for level in LEVELS})
    row("nets rerouted, pins changed", {level: str(summaries[level]["nets"][0]) for level in LEVELS})
    row("nets rerouted for pin access", {level: str(summaries[level]["nets"][1]) for level in LEVELS})
    row("DRC markers after detailed route", {level: str(summaries[level]["route"][0]) for level in LEVELS})
    row("antenna violations", {level: str(summaries[level]["route"][1]) for level in LEVELS})
    lines += table("Cells and banned cells through both stages, and the routing of the kit update's ECO",
                   ["quantity", *LEVELS], rows)
    return lines


def master_parts(master):
    """Cell name without its flavour, the flavour, the function and the drive strength of a kit master."""
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", master)
    if not match:
        raise ReportError(f"master {master} has no flavour suffix _L, _R or _SL")
    cell = match.group(1)
    drive = re.fullmatch(r"(\w+?)x(p?\d+(?:p\d+)?f?)", cell)
    function, strength = drive.groups() if drive else (cell, "")
    return cell, SUFFIX_FLAVOURS[match.group(2)], function, strength


def move_kind(change):
    if change["kind"] == "added":
        function = master_parts(change["to"])[2]
        if function.startswith(("BUF", "HB")):
            return "buffer added"
        return "inverter added" if function == "INV" else f"{function} added"
    before, after = master_parts(change["from"]), master_parts(change["to"])
    if before[2] != after[2]:
        return f"{before[2]} swapped for {after[2]}"
    if before[0] == after[0]:
        return "threshold swap"
    return "drive strength" if before[1] == after[1] else "drive strength and threshold"


def coupling_tables(coupling):
    lines = heading("Coupling repair", "-")
    kinds = {level: {} for level in LEVELS}
    to_slvt = {level: 0 for level in LEVELS}
    for level in LEVELS:
        for change in coupling[level]["changes"]:
            if change["class"] != "coupling":
                continue
            kind = move_kind(change)
            kinds[level][kind] = kinds[level].get(kind, 0) + 1
            to_slvt[level] += master_parts(change["to"])[1] == "SLVT"
    order = ["threshold swap", "drive strength", "drive strength and threshold", "buffer added", "inverter added"]
    order += sorted({kind for level in LEVELS for kind in kinds[level]} - set(order))
    rows = [[kind] + [str(kinds[level].get(kind, 0)) for level in LEVELS] for kind in order]
    rows.append(["changes in all"] + [str(sum(kinds[level].values())) for level in LEVELS])
    rows.append(["of them to an SLVT master"] + [str(to_slvt[level]) for level in LEVELS])
    lines += table("The coupling repair's changes by kind of move: a threshold swap keeps the cell and changes its "
                   "flavour, a drive strength change keeps the function",
                   ["kind of move", *LEVELS], rows)

    rows = []
    worst = []
    for level in LEVELS:
        served = {}
        for change in coupling[level]["changes"]:
            if change["endpoint"]:
                key = (change["mode"], change["endpoint"])
                slack, number = served.get(key, (change["slack"], 0))
                served[key] = (min(slack, change["slack"]), number + 1)
        ranked = sorted(served.items(), key=lambda item: (item[1][0], item[0]))
        rows.append([level, str(len(served)), str(sum(number for _, number in served.values())),
                     str(coupling[level]["summary"]["served"][1]), ps(ranked[0][1][0]) if ranked else ""])
        for (mode, endpoint), (slack, number) in ranked[:10]:
            worst.append([level, endpoint, mode, ps(slack), str(number)])
    lines += table("Paths that the coupling repair serves: the distinct endpoints of the listed nets' worst flat "
                   "paths on the 1.0.1 ECO layouts, and the worst of their slacks in ps",
                   ["level", "endpoints", "changes serving them", "changes without a listed net", "worst slack"],
                   rows)
    if worst:
        lines += table("The ten worst endpoints that the coupling repair serves at each level, with the worst flat "
                       "slack in ps of the listed nets' paths to them on the 1.0.1 ECO layouts and the changes "
                       "that serve them", ["level", "endpoint", "mode", "slack", "changes"], worst)

    rows = []
    facts = (("start cells moved", "start", 0), ("start cells removed", "start", 1),
             ("ports with the flat budget", "ports", 0), ("nets rerouted, pins changed", "nets", 0),
             ("nets rerouted with double spacing", "nets", 1), ("nets rerouted for pin access", "nets", 2),
             ("DRC markers after detailed route", "route", 0), ("antenna violations", "route", 1))
    for label, key, index in facts:
        rows.append([label] + [str(coupling[level]["summary"][key][index]) for level in LEVELS])
    lines += table("Placement and routing of the coupling repair", ["quantity", *LEVELS], rows)
    return lines


def bound_table(bound):
    rows = []
    for row in bound["rows"]:
        folder, _, name = row["report"].rpartition("/")
        rows.append([BOUND_LABELS.get(folder, folder or "-"), name, BOUND_FIGURES.get(row["key"], row["key"]),
                     f"{row['factor']:g}",
                     ps(row["figure"]), ps(row["target"]), f"{row['figure'] - row['target']:+.1f}", row["verdict"]])
    misses = sum(row["verdict"] == "FAIL" for row in bound["rows"])
    return table(f"The coupling bound: flat timing of the release's layouts on sign-off's parasitics with every "
                 f"coupling capacitance scaled by the factor, figures in ps against the frozen design's; "
                 f"{misses} of {len(rows)} under their targets, verdict {bound['verdict']}",
                 ["nets", "report", "figure", "factor", "value", "target", "margin", "verdict"], rows)


def timing_tables(summaries, signoff, flat_before, flat_after, coupling=None):
    lines = heading("Timing", "-")
    headers = ["check", "corner", "frozen, ECO run", "frozen, sign-off func", "frozen, sign-off shift",
               "update, unrepaired", "after, ECO run", "after, sign-off func", "after, sign-off shift"]
    caption = ("update, the same layout with the update's, before repair; after, the ECO's layout with the "
               "update's. The ECO run times both modes together; sign-off times each.")
    if coupling:
        headers[6:7] = ["ECO, its run", "repair, its run"]
        caption = ("update, the same layout with the update's, before repair; ECO, the kit update's ECO layout "
                   "with the update's; repair, the coupling repair's layout with the update's; after, the "
                   "release's layout with the update's. The ECO and the repair time both modes together; "
                   "sign-off times each.")
    for level in LEVELS:
        frozen = signoff[level]["figures"]
        after = signoff[f"{level}_eco"]["figures"]
        rows = []
        for check in CHECKS:
            for corner in CORNERS:
                kit, unrepaired, eco = summaries[level]["slack"][(check, corner)]
                repair = [ps(coupling[level]["timing"][f"{check}_worst_{corner}_ps"])] if coupling else []
                rows.append([check, corner, ps(kit),
                             ns_to_ps(frozen[f"{check}_slack_func_{corner}_ns"]),
                             ns_to_ps(frozen[f"{check}_slack_shift_{corner}_ns"]), ps(unrepaired), ps(eco),
                             *repair, ns_to_ps(after[f"{check}_slack_func_{corner}_ns"]),
                             ns_to_ps(after[f"{check}_slack_shift_{corner}_ns"])])
        lines += table(f"Worst slack of {level} in ps: frozen, the signed-off layout with the kit's RC and rules; "
                       + caption, headers, rows)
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
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[-1],
                        help="1.0.1, the kit update's ECO alone; 1.0.2, with the coupling repair in ECO/LEVEL/coupling")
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
    parser.add_argument("--bound", help="the coupling bound's reports and coupling_bound.txt (BUILD/flat_eco), "
                        "for 1.0.2")
    parser.add_argument("--signoff-configs", default=os.path.join(REPOSITORY, "signoff"),
                        help="sign-off's configurations, whose ECO goals give the most changes, for 1.0.2")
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
    bound_folder = arguments.bound or os.path.join(build, "flat_eco")
    repaired = arguments.release != "1.0.1"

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
    summaries, changes, coupling, goals = {}, {}, {}, {}
    for level in LEVELS:
        summaries[level] = attempt(read_eco_summary, os.path.join(eco, level, "eco_summary.txt"), level)
        inputs.append(os.path.join(eco, level, "eco_summary.txt"))
        final = os.path.join(eco, level, STAGE) if repaired else os.path.join(eco, level)
        if repaired:
            stage = os.path.join(eco, level, STAGE)
            coupling[level] = {"summary": attempt(read_coupling_summary,
                                                  os.path.join(stage, "coupling_summary.txt"), level),
                               "changes": attempt(read_coupling_changes, os.path.join(stage, "coupling_changes.txt")),
                               "timing": attempt(read_final_timing, os.path.join(stage, "coupling_final_timing.txt"))}
            inputs += [os.path.join(stage, name) for name in ("coupling_summary.txt", "coupling_changes.txt",
                                                              "coupling_final_timing.txt")]
        changes[level] = attempt(read_changes, os.path.join(final, "changes.txt"), level, arguments.limit_pct)
        inputs.append(os.path.join(final, "changes.txt"))
    banned_targets = attempt(read_banned_targets, os.path.join(eco, "check_targets.txt"))
    inputs.append(os.path.join(eco, "check_targets.txt"))
    signoff = {}
    for config in CONFIGS:
        signoff[config] = attempt(read_signoff, places[config], config)
        inputs.append(report_path(places[config]))
    flat = {"before": attempt(read_flat, flat_before), "after": attempt(read_flat, flat_after)}
    inputs += [os.path.join(flat_before, "{func,shift}_{SS,FF}.log"), os.path.join(flat_after, "{func,shift}_{SS,FF}.log")]
    bound = None
    if repaired:
        bound = attempt(read_bound, bound_folder)
        inputs.append(os.path.join(bound_folder, "coupling_bound.txt"))
        if bound:
            inputs += [os.path.join(bound_folder, report + ".txt") for report in bound["reports"]]
        for level in LEVELS:
            config = os.path.join(arguments.signoff_configs, f"{level}_eco.toml")
            goals[level] = attempt(read_change_goal, config)
            inputs.append(config)
    pending = attempt(read_pending, arguments.pending)
    inputs.append(arguments.pending)

    lines = []
    if not errors:
        try:
            lines += kit_tables(kit, kit_rc, flow_rc, update_rc)
            if repaired:
                lines += stage_tables(summaries, coupling, changes, goals, banned_targets, signoff, pending,
                                      arguments.limit_pct)
                lines += coupling_tables(coupling)
                lines += timing_tables(summaries, signoff, flat["before"], flat["after"], coupling)
                lines += bound_table(bound)
            else:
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

    source = ("from the kit update's report and layer RC, the ECO's summaries and check-eco reports, the four "
              "sign-off reports, the flat timing logs and the pending list")
    if repaired:
        source = (f"for release {arguments.release} from the kit update's report and layer RC, the summaries and "
                  "change lists of both ECO stages, check-eco's reports, the four sign-off reports and the ECO "
                  "goals of sign-off's configurations, the flat timing logs, the coupling bound and the pending "
                  "list")
    head = [f".. generated by scripts/eco_report.py {source}, as listed here; do not edit",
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
