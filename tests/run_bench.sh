#!/usr/bin/env bash
# Build a testbench in Verilator and run each of its runs from the project root.
#
#   tests/run_bench.sh top                 every run of the top bench
#   tests/run_bench.sh engine tables       the engine bench runs whose arguments contain "tables"
#
# The runs and bench files are the "bench" entry of design.json (top) or
# designs/kwle_engine.json (engine), with the checkers below added.
# BUILD_DIR (default build/bench) holds the builds, JOBS (default 4) the build threads,
# PERIOD_NS (default 0.943) the core clock period passed last to every run.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

BENCH=${1:-top}
FILTER=${2:-}
BUILD_DIR=${BUILD_DIR:-build/bench}
JOBS=${JOBS:-4}
PERIOD_NS=${PERIOD_NS:-0.943}

# The bench's top, its files and its runs are those of the design file that
# sign-off reads, so that the two never differ.
case "$BENCH" in
  top)    DESIGN=design.json ;;
  engine) DESIGN=designs/kwle_engine.json ;;
  *)
    echo "usage: $0 top|engine [filter]" >&2
    exit 2
    ;;
esac

read_design() {
  python3 - "$DESIGN" "$1" <<'PY' || { echo "cannot read $1 from $DESIGN" >&2; exit 2; }
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
value = bench[sys.argv[2]]
if isinstance(value, list):
    if not value:
        sys.exit("empty list")
    print("\n".join(value))
else:
    print(value)
PY
}

TOP=$(read_design top) || exit 2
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

RTL_PACKAGES=$(ls rtl/*_pkg.sv 2>/dev/null)
RTL_MODULES=$(ls rtl/*.sv | grep -v '_pkg\.sv$')
MACROS=$(ls tb/macros/*.v)

OUT="$BUILD_DIR/$TOP"
mkdir -p "$OUT"


echo "building $TOP in $OUT"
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
  "$OUT/obj/$TOP" $run "+period_ns=$PERIOD_NS" > "$log" 2>&1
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
