#!/usr/bin/env python3
"""Print one figure of a sign-off report, for a later step that takes it as an input.

    report_figure.py build/signoff/kwle_engine/report.json power_mw

Fails on a missing or unreadable report, a missing figure, or a value that is
not a positive number.
"""
import json
import math
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: report_figure.py REPORT.json FIGURE", file=sys.stderr)
        return 2
    path, name = sys.argv[1:]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"ERROR report_figure: cannot read {path}: {error}", file=sys.stderr)
        return 1

    figure = report.get("figures", {}).get(name)
    value = figure.get("value") if isinstance(figure, dict) else figure
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        print(f"ERROR report_figure: {path} gives no positive figure {name} (found {figure!r})", file=sys.stderr)
        return 1
    print(f"{value:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
