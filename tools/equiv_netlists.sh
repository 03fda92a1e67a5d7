#!/usr/bin/env bash
# Two flat netlists of the top compared register by register by eqcheck, with scan_en held at 0 and the scan
# outputs taken off both (the RTL ties them low, the layout stitches its chains to them).
#
#   tools/equiv_netlists.sh GOLDEN CANDIDATE FOLDER LIBERTY...
#
# FOLDER/points.txt lists the compare points that differ, one a line: 'pin INSTANCE PIN' with the database's
# instance name, or 'port NAME'; FOLDER/witnesses.txt the inputs and register outputs of each difference's
# witness, one difference a line ('port NAME=V' or 'pin INSTANCE QN=V', tab-separated). Exit 0: equal; 1: they
# differ; 2: no answer, or the check could not run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
golden=$(realpath "$1")
candidate=$(realpath "$2")
folder=$3
shift 3
[ $# -gt 0 ] || { echo "equiv_netlists: no Liberty file" >&2; exit 2; }

rm -rf "$folder"
mkdir -p "$folder/in"
python3 "$root/scripts/drop_ports.py" --top kwle_top --port scan_out -o "$folder/in/golden.v" "$golden" || exit 2
python3 "$root/scripts/drop_ports.py" --top kwle_top --port scan_out -o "$folder/in/candidate.v" "$candidate" || exit 2
libraries=$(for lib in "$@"; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$folder/job.yaml" <<EOF
input_paths: [in/golden.v, in/candidate.v]
verilog_design1_top: kwle_top
verilog_design2_top: kwle_top
liberty_files: [${libraries%, }]
registers: paired
clock: [clk, pclk]
constants: {scan_en: 0}
control_rule: off
report_json: report.json
max_reported_differences: 2000
threads: 4
budget_wall_s: 1200
EOF

# eqcheck refuses a path through a link and inputs in its working folder
cd "$(realpath "$folder")" || exit 2
timeout 1500 eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h "Verdict" eqcheck.out | tail -1
[ $status -eq 0 ] && { : > points.txt; exit 0; }
[ $status -eq 1 ] || { echo "equiv_netlists: eqcheck exit $status" >&2; exit 2; }

# Points that differ: the differences found and the diagnosis's failing points, registers by their data pin
python3 - <<'EOF' || exit 2
import json, re, sys

report = json.load(open("report.json"))
names = [item["golden"] for item in report["comparison"]["differences"]]
names += [item["golden"] for item in report["diagnosis"]["failing"]]
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def source(name, value):
    """A witness's leaf as the patch generator names its sources: ports, and register outputs by QN."""
    if name.startswith("$"):
        return None
    instance, _, pin = name.partition(":")
    if not pin:
        return f"port {name}={value}"
    # A register's q is the value on its cell's output, QN here
    if pin == "q":
        return f"pin {escaped(instance)} QN={value}"
    return f"pin {escaped(instance)} {pin}={value}"


witnesses = []
for item in report["comparison"]["differences"]:
    witnesses.append(item.get("witness", {}))
for item in report["diagnosis"]["failing"]:
    witnesses.append(item.get("leaves", {}))
lines = []
for witness in witnesses:
    words = [word for word in (source(name, int(value)) for name, value in sorted(witness.items())
                               if value in (0, 1)) if word]
    if words:
        lines.append("\t".join(words))
open("witnesses.txt", "w").write("\n".join(lines) + ("\n" if lines else ""))

points = []
for name in names:
    register, _, pin = name.partition(":")
    if not pin:
        key = f"port {name}"
    elif pin == "data":
        key = "pin " + escaped(register) + " D"
    else:
        sys.exit(f"equiv_netlists: a point of kind {pin!r} ({name}) is not read")
    if key not in points:
        points.append(key)
if not points:
    sys.exit("equiv_netlists: the netlists differ, and the report names no point")
open("points.txt", "w").write("\n".join(points) + "\n")
print(f"equiv_netlists: {len(points)} points differ")
EOF
exit 1
