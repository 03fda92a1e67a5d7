#!/usr/bin/env python3
"""Release 1.2's design files from release 1.1's and rtl/release_1_2/, and the mended top's.

Each 1.2 file is its 1.1 file with "files" naming rtl/release_1_2/NAME wherever that file
exists in place of rtl/NAME, with the short content-class forms added to one bench run, the
top's runs for the faults mended in release 1.2 added after some of its runs, and every bench
run reading release 1.2's expected outputs. The mended top of releases 1.0.3 and 1.1.1 is
release 1.1's top with the writer and register file that make patches (eco/top_mends.patch,
copies in build/mends/rtl) and the same runs for the mended faults. Without --write the
committed files are compared with what would be written, and any difference fails.
"""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RELEASE_RTL = "rtl/release_1_2"

# 1.1 design file, 1.2 design file, the bench run that takes the short class forms
DESIGNS = [
    ("designs/kwle_engine.json", "designs/kwle_engine_1_2.json", "+test=conflicts +seed=11"),
    ("design.json", "designs/kwle_top_1_2.json", "+test=dr4 +seed=13"),
]
CLASS_ARGUMENT = "+classes=short"

# Top bench runs of the faults that release 1.2 mends, which 1.0.2 and 1.1 keep: each follows
# one of the 1.1 runs (+then, with its own +then_seed), since sign-off allows a bench twelve runs
FOLLOWING = {
    "designs/kwle_top_1_2.json": [
        ("+test=dr3 +seed=12", "response_hold", 31),
        ("+test=reset_apb +seed=17", "apb_reset_status", 32),
        ("+test=reset_core +seed=16", "core_reset_abort", 33),
        ("+test=abort +seed=20", "abort_slow_port", 34),
    ],
}

# The mended top of releases 1.0.3 and 1.1.1: release 1.1's design file with the patched copies
MENDS_SOURCE = "design.json"
MENDS_TARGET = "designs/kwle_top_mends.json"
MENDS_FILES = {"rtl/kwle_writer.sv": "build/mends/rtl/kwle_writer.sv",
               "rtl/kwle_regs.sv": "build/mends/rtl/kwle_regs.sv"}
FOLLOWING[MENDS_TARGET] = FOLLOWING["designs/kwle_top_1_2.json"]

# Release 1.2's expected outputs; the images stay in tests/cases
EXPECTED_FOLDER = "tests/cases_1_2"
EXPECTED_ARGUMENT = f"+expected={EXPECTED_FOLDER}"


def release_files(files, replaced):
    out = []
    for name in files:
        base = pathlib.PurePosixPath(name).name
        out.append(f"{RELEASE_RTL}/{base}" if name.startswith("rtl/") and base in replaced else name)
    return out


def release_design(source, target, run, replaced):
    design = json.loads((ROOT / source).read_text())
    design["files"] = release_files(design["files"], replaced)
    runs = design["bench"]["plusargs"]
    if run not in runs:
        raise SystemExit(f"{source}: no bench run {run}")
    runs[runs.index(run)] = f"{run} {CLASS_ARGUMENT}"
    for host, test, seed in FOLLOWING.get(target, []):
        if host not in runs:
            raise SystemExit(f"{source}: no bench run {host} for {test} to follow")
        runs[runs.index(host)] = f"{host} +then={test} +then_seed={seed}"
    design["bench"]["plusargs"] = [f"{line} {EXPECTED_ARGUMENT}" for line in runs]
    if EXPECTED_FOLDER not in design["bench"]["data"]:
        design["bench"]["data"].append(EXPECTED_FOLDER)
    return json.dumps(design, indent=1) + "\n"


def mends_design():
    design = json.loads((ROOT / MENDS_SOURCE).read_text())
    for name in MENDS_FILES:
        if name not in design["files"]:
            raise SystemExit(f"{MENDS_SOURCE}: no file {name}")
    design["files"] = [MENDS_FILES.get(name, name) for name in design["files"]]
    runs = design["bench"]["plusargs"]
    for host, test, seed in FOLLOWING[MENDS_TARGET]:
        if host not in runs:
            raise SystemExit(f"{MENDS_SOURCE}: no bench run {host} for {test} to follow")
        runs[runs.index(host)] = f"{host} +then={test} +then_seed={seed}"
    return json.dumps(design, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", action="store_true", help="write the 1.2 files instead of comparing them")
    args = parser.parse_args()

    replaced = {path.name for path in (ROOT / RELEASE_RTL).glob("*.sv")}
    status = 0
    listed = set()
    for source, target, run in DESIGNS:
        text = release_design(source, target, run, replaced)
        listed |= {pathlib.PurePosixPath(name).name for name in json.loads(text)["files"]}
        path = ROOT / target
        if args.write:
            path.write_text(text)
            print(f"wrote {target}")
        elif not path.exists() or path.read_text() != text:
            print(f"{target} differs from release 1.1's list with {RELEASE_RTL}", file=sys.stderr)
            status = 1
        else:
            print(f"{target} matches")
    text = mends_design()
    path = ROOT / MENDS_TARGET
    if args.write:
        path.write_text(text)
        print(f"wrote {MENDS_TARGET}")
    elif not path.exists() or path.read_text() != text:
        print(f"{MENDS_TARGET} differs from release 1.1's top with the mended files", file=sys.stderr)
        status = 1
    else:
        print(f"{MENDS_TARGET} matches")
    # A new file has no place in the 1.1 order, so it must be listed by hand
    unplaced = sorted(replaced - listed)
    for name in unplaced:
        print(f"{RELEASE_RTL}/{name} replaces no file of release 1.1; add it to the design files by hand",
              file=sys.stderr)
    return 1 if unplaced else status


if __name__ == "__main__":
    sys.exit(main())
