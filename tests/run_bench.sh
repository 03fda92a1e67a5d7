#!/usr/bin/env bash
# Build a testbench in Verilator and run each of its runs from the project root.
#
#   tests/run_bench.sh top                 every run of the top bench
#   tests/run_bench.sh engine tables       the engine bench runs whose arguments contain "tables"
#
# The RTL is the design file's "files", the runs and bench files its "bench" entry, with the
# checkers below added. The design file is design.json (top) or designs/kwle_engine.json
# (engine) unless DESIGN names another, such as DESIGN=designs/kwle_engine_1_2.json.
# BUILD_DIR (default build/bench) holds the builds, JOBS (default 4) the build threads,
# PERIOD_NS (default 0.943) the core clock period passed last to every run. EXTRA_ARGS goes
# before each run's own arguments, so that its plusargs take precedence over the run's.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

BENCH=${1:-top}
FILTER=${2:-}
BUILD_DIR=${BUILD_DIR:-build/bench}
JOBS=${JOBS:-4}
PERIOD_NS=${PERIOD_NS:-0.943}

EXTRA_ARGS=${EXTRA_ARGS:-}

# The bench's top, its files and its runs are those of the design file that
# sign-off reads, so that the two never differ.
case "$BENCH" in
  top)    DEFAULT_DESIGN=design.json ;;
  engine) DEFAULT_DESIGN=designs/kwle_engine.json ;;
  *)
    echo "usage: [DESIGN=FILE] $0 top|engine [filter]" >&2
    exit 2
    ;;
esac
DESIGN=${DESIGN:-$DEFAULT_DESIGN}
[ -f "$DESIGN" ] || { echo "missing design file $DESIGN" >&2; exit 2; }

# read_design KEY reads the bench's KEY; read_design KEY design reads the design's own
read_design() {
  python3 - "$DESIGN" "$1" "${2:-bench}" <<'PY' || { echo "cannot read $1 from $DESIGN" >&2; exit 2; }
import json, sys
design = json.load(open(sys.argv[1]))
value = (design["bench"] if sys.argv[3] == "bench" else design)[sys.argv[2]]
if isinstance(value, list):
    if not value:
        sys.exit("empty list")
    print("\n".join(value))
else:
    print(value)
PY
}

TOP=$(read_design top) || exit 2
[ "$TOP" = "kwle_${BENCH}_tb" ] || { echo "$DESIGN holds bench $TOP, not the $BENCH bench" >&2; exit 2; }
mapfile -t RTL_FILES < <(read_design files design)
[ ${#RTL_FILES[@]} -gt 0 ] || { echo "no RTL files in $DESIGN" >&2; exit 2; }
for file in "${RTL_FILES[@]}"; do
  [ -f "$file" ] || { echo "missing RTL file $file named by $DESIGN" >&2; exit 2; }
done
BENCH_FILES=$(read_design files | tr '\n' ' ') || exit 2
mapfile -t RUNS < <(read_design plusargs)
[ ${#RUNS[@]} -gt 0 ] || { echo "no runs in $DESIGN" >&2; exit 2; }

# Checkers bound into the design's units. Sign-off's design check refuses a bench that reaches
# inside the design, so they are added here and not in the design files; CHECKERS= leaves them out.
CHECKERS=${CHECKERS-tb/kwle_engine_stall_checks.sv tb/kwle_claims.sv}
for file in $CHECKERS; do
  [ -f "$file" ] || { echo "missing checker $file" >&2; exit 2; }
done
BENCH_FILES="$BENCH_FILES $CHECKERS"

# Packages first, then the macro models and the modules in the design file's order
RTL_PACKAGES=$(printf '%s\n' "${RTL_FILES[@]}" | grep '_pkg\.sv$')
RTL_MODULES=$(printf '%s\n' "${RTL_FILES[@]}" | grep -v '_pkg\.sv$')
MACROS=$(ls tb/macros/*.v)

# A design file other than the default builds in a folder named after it
if [ "$DESIGN" = "$DEFAULT_DESIGN" ]; then
  OUT="$BUILD_DIR/$TOP"
else
  OUT="$BUILD_DIR/$(basename "$DESIGN" .json)"
fi
mkdir -p "$OUT"


echo "building $TOP of $DESIGN in $OUT"
if ! verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$TOP" --Mdir "$OUT/obj" -o "$TOP" \
      $RTL_PACKAGES $MACROS $RTL_MODULES $BENCH_FILES > "$OUT/build.log" 2>&1; then
  tail -30 "$OUT/build.log"
  echo "BUILD FAIL $TOP"
  exit 1
fi

passed=0
failed=0
for run in "${RUNS[@]}"; do
  if [ -n "$FILTER" ] && [[ "$run" != *"$FILTER"* ]]; then
    continue
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$OUT/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  "$OUT/obj/$TOP" $EXTRA_ARGS $run "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-60s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-60s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 -E '^ERROR|%Error' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/     /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
