#!/usr/bin/env python3
"""Four-state simulation from an all-unknown start: no control output unknown after the resets."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MACRO_MODELS = ("fakeram_256x64.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v")


def fail(label, reason):
    print(f"xcheck {label}: FAIL: {reason}")
    sys.exit(1)


def rtl_sources(label, replacements):
    files = sorted((REPOSITORY / "rtl").glob("*.sv"))
    if not files:
        fail(label, "no RTL in rtl/")
    by_name = {path.name: path for path in files}
    for name, copy in replacements.items():
        if name not in by_name:
            fail(label, f"--replace names {name}, which is not in rtl/")
        by_name[name] = Path(copy)
        print(f"xcheck {label}: rtl/{name} replaced by {copy}")
    ordered = sorted(by_name)
    packages = [by_name[name] for name in ordered if name.endswith("_pkg.sv")]
    modules = [by_name[name] for name in ordered if not name.endswith("_pkg.sv")]
    return packages + modules + sorted((REPOSITORY / "tb/macros").glob("*.v"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--sim", required=True,
                        help="simulator command, with @FILES@, @TOP@ and @SEED@ in place of its arguments")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=FILE",
                        help="simulate FILE in place of rtl/NAME")
    parser.add_argument("--engine-netlist", help="a netlist of the engine in place of the RTL")
    parser.add_argument("--top-netlist", help="a netlist of the top, with --engine-netlist")
    parser.add_argument("--kit", help="the platform's verilog/stdcell folder, for netlists")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    netlist = args.engine_netlist is not None
    label = f"{args.level} {'netlist' if netlist else 'rtl'}"
    for token in ("@FILES@", "@TOP@", "@SEED@"):
        if token not in args.sim:
            fail(label, f"simulator command has no {token}")
    replacements = {}
    for item in args.replace:
        name, _, copy = item.partition("=")
        if not name or not copy or not Path(copy).is_file():
            fail(label, f"--replace {item}: expected NAME=FILE with an existing FILE")
        replacements[name] = copy

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if netlist:
        if replacements:
            fail(label, "--replace applies to the RTL only")
        if args.level == "top" and not args.top_netlist:
            fail(label, "the top needs --top-netlist")
        if not args.kit:
            fail(label, "netlists need --kit")
        cells = work / "cells.v"
        models = subprocess.run([sys.executable, str(REPOSITORY / "scripts/cell_models.py"), "--kit", args.kit,
                                 "-o", str(cells)], capture_output=True, text=True)
        if models.returncode != 0:
            fail(label, f"cell models: {models.stdout.strip()} {models.stderr.strip()}")
        sources = [cells] + [REPOSITORY / "tb/macros" / name for name in MACRO_MODELS] + [Path(args.engine_netlist)]
        if args.level == "top":
            sources.append(Path(args.top_netlist))
    else:
        sources = rtl_sources(label, replacements)
    bench = f"kwle_xcheck_{args.level}_tb"
    sources.append(REPOSITORY / "tb" / f"{bench}.sv")
    for source in sources:
        if not source.is_file():
            fail(label, f"missing {source}")
    file_list = work / f"{args.level}.f"
    file_list.write_text("".join(f"{source.resolve()}\n" for source in sources))

    command = args.sim.replace("@FILES@", str(file_list)).replace("@TOP@", bench)
    command = shlex.split(command.replace("@SEED@", str(args.seed)))
    log = work / f"{args.level}.log"
    (work / f"{args.level}.cmd").write_text(shlex.join(command) + "\n")
    try:
        with log.open("w") as handle:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(label, f"no end after {args.timeout} s (log {log})")
    except OSError as error:
        fail(label, f"simulator did not start: {error}")

    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if re.match(r"unknown \S+ in \d+ cycles", line):
            print(f"xcheck {label}: {line}")
    results = re.findall(r"^XCHECK (PASS|FAIL): (.*)$", text, re.M)
    if len(results) != 1:
        fail(label, f"no single result line in the log (exit {run.returncode}, log {log})")
    verdict, detail = results[0]
    if verdict != "PASS" or run.returncode != 0:
        fail(label, f"{detail} (exit {run.returncode}, log {log})")
    print(f"xcheck {label}: PASS: {detail}")


if __name__ == "__main__":
    main()
